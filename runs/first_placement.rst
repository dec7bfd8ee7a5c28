P1: first synthesis and placement at full size
==============================================

Both levels were synthesized and placed at full size: eight ``rxa_lane``
partitions, both ports, eight ``fakeregfile_128x64`` SRAMs and the ten
regional clock gates. The partition was synthesized, floorplanned, given its
grid and placed first, and its abstract (LEF, Liberty at SS, TT and FF) was
placed eight times at the top. Commands: ``make lane top``, then ``make
early`` for the early sign-off of both placed DEFs.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Registers
     - SLVT share
   * - rxa_lane (SEARCH_OFFSETS = 64)
     - 32,000
     - 13,827 (43%)
     - 3,120
     - 3.4%
   * - ludhiana_rxa, own logic
     - 30,000
     - 13,932 (46%)
     - 4,755
     - 8.5%

SEARCH_OFFSETS is at 64, the top of its range, and the partition is still
well under its estimate, so 64 is the value that comes nearest. The marker
search takes about 9,300 cells; its 64 units each add six 4-bit chunk counts
of a 48-bit Hamming distance. The outline was solved again from the measured
area: partition 79.9 x 49.1 um at 61.3% (67.3% placed), die 732.7 x 92.3 um,
channels 11.7 um, north band 42.2 um.

Timing at placement
-------------------

From ``build/rxa_lane/reports/place_summary.rpt``::

  core_clk   worst setup slack      1.2 ps at u_marker_search.match[54]$_DFF_P_/D
  rx_clk     worst setup slack    528.8 ps at u_capture_fifo.capture_word[16]$_DFF_P_/D
  ring_clk   worst setup slack   1374.9 ps at u_ring_node.ring_loss_limit[2]$_DFFE_PP_/D

From ``build/ludhiana_rxa/reports/place_groups.rpt`` and ``place_gates.rpt``::

  core_clk                               55.01
  u_cg_port1.u_icg/ENA (ICGx2_ASAP7_75t_R)  620.61   83.51  537.10 (MET)

All twenty worst partition paths run from ``u_marker_search.chunk_count`` to
``u_marker_search.match``: the sum of six chunk counts through about eight
full adders, then the compare with the threshold. It was 16 ps short before
repair and 1.2 ps over after it, which leaves little for the clock tree. At
the top the worst path runs from port 0's north input register to the
primitive check's second stage beside the transit register, about 200 um of
wire and a wide equality tree. Both goals of this stage (WNS no worse than
-35 ps) are met, so the RTL was left as it is; the two paths are the first to
move once the clock tree is built.

The enables of the ten gates meet by over 530 ps with ideal clocks. The
binding figure is the enable register's clock arrival, which only the clock
tree gives.

Early sign-off
--------------

``signoff run --early`` on both placed DEFs gave SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passing. It notes one false
path inside one clock, the shift-mode hold exception on scan flip-flop D
inputs, which needs the project's own proof.

Not run
-------

No clock tree, routing, hold, parasitic extraction or equivalence check. The
scan chains are not stitched; each SI input has a tie cell.
