L13 and L14: the revision 3.1 layouts
=====================================

Revision 3.1 adds the configuration copy's ring reset synchronizer
(``tests_3_1.rst``) to the RTL of release 3.0, and lays out both levels
again from RTL with release 3.0's settings. A metal-only ECO was not
tried: the change needs two flip-flops and the cancel term in every lane
and six flip-flops at the clock control, which would have taken three of
the top's spare groups (two flip-flops each), while a new run from RTL
takes the flow about ten minutes. Both runs were made with ``make all``
in the working checkout, at the flow's pinned thread counts.

Run L13
-------

The mended RTL synthesizes to 14,653 cells in the partition (3.0: 14,499,
2 more registers) and 14,804 of the top's own logic (14,806). The
partition routed with no overflow and no router marker, at setup +26.3 ps
at SS and hold +9.3 ps at FF in the flow (3.0's L11: +25.2 ps and +4.1 ps),
and kept its outline at 66.8% utilization.

The top stopped at global routing:

.. code-block:: text

   route: global routing left 24 overflowing gcell edges, see build/ludhiana_rxa/reports/route_congestion.rpt
   violation type: Vertical congestion
       comment: capacity:29 usage:36 congestion:7
       bbox = (754.6800, 49.0200) - (755.2500, 49.5900) on Layer -

Every overflowing edge lies between x = 753.5 and 760.3 um at y = 48.5 to
50.2 um, where the strip between lane 7 (east edge 754.1 um) and the die's
east edge meets the band above the lanes. The nets through them are mostly
``mac1_data`` outputs, whose pins stand on the east edge from y = 58 to
82 um. Global placement had put 322 of the top's own cells in the strip
below y = 48.5 um, 140 of them output rebuffers, with 113 connections to
``mac1_data`` nets; L12's routed top had 222 there, with 56. Every wire of
a cell in the 6 um strip leaves through its north end, so the extra output
buffers overflowed that mouth. The cells per 3 um square in the band next
to the edge rose as well (L12 had a nearly empty column at x = 754 to
760 um above the lanes).

Run L14
-------

The floorplan keeps global placement out of the strip with a soft
blockage, as it already does for the channels between the memories
(``flow/ludhiana_rxa/floorplan.tcl``). Repair and legalization may still
place buffers there. The partition is L13's. The top's stages from the
floorplan on were run again and routed with no overflow:

.. code-block:: text

   route: global routing has no overflow
   ludhiana_rxa final: setup at SS: worst slack 15.9 ps, hold at FF: worst slack 5.4 ps
   ludhiana_rxa final: hold at shift_FF: worst slack 5.4 ps
   hold_cells: PASS 751 hold cells counted

The routing stage's own figures before the hold ECO read shift hold at FF
-7.3 ps (TNS -27.9 ps), which the ECO stage repaired as in 3.0.

.. list-table:: Hold cells by class (``make hold-cells``)
   :header-rows: 1

   * - Class
     - 1.4
     - 3.0 (L12)
     - 3.1 (L14)
   * - ``cb<p>`` inputs
     - 612
     - 430
     - 458
   * - memory write data
     - 474
     - 0
     - 6
   * - ``band_data``
     - 84
     - 3
     - 32
   * - ``transit_data``
     - 107
     - 7
     - 4
   * - output ports
     - 40
     - 51
     - 16
   * - ``mac_data``
     - 33
     - 26
     - 43
   * - the rest
     - 140
     - 143
     - 192
   * - all
     - 1,533
     - 660
     - 751

The total meets the plan's goal of 1,000. The output class is back under
its 1.4 count; ``mac_data`` (43 against 33) and the rest (192 against 140)
now stand above theirs. The classes were counted, not traced to their
paths.

Sign-off
--------

The recorded run S18 (``release.rst``) signed off the partition of L13 and
the top of L14. Beside release 3.0's run S16 on L11 and L12:

.. list-table::
   :header-rows: 1

   * - Figure
     - rxa_lane S16
     - rxa_lane S18
     - ludhiana_rxa S16
     - ludhiana_rxa S18
   * - setup, worst (ps)
     - +29.5
     - +31.2
     - +16.0
     - +16.8
   * - hold, worst (ps)
     - +4.5
     - +9.2
     - +5.4 (shift +6.6)
     - +5.0 (shift +5.0)
   * - power at TT (mW)
     - 5.13
     - 5.16
     - 161.19
     - 160.98
   * - static IR drop
     - 0.53%
     - 0.70%
     - 1.865%
     - 1.865%
   * - routed cells
     - 16,313
     - 16,426
     - 29,035
     - 29,452

The partition's drop rose to 0.70% of its 0.75% limit, worst at a
``core_clk`` tree buffer at the partition's west edge (``clkbuf_2_0__f_core_clk``
at x = 2.0 um, 4.93 mV on VDD). It was not traced further. The project's
scripts on L14 passed: flat timing (func setup +16.0 ps at SS, hold +5.8 ps
at SS and +6.8 ps at FF), the clock figures (block-wide ``core_clk`` skew
84.9 ps at SS, insertion 394.8 ps), the 30 ps port register goal over all
sinks (27.5 ps at SS), gated share (99.15%), scan shift of every chain,
hand-off and both timers' port timing.

L14 is the layout of revision 3.1. Its pictures are
``runs/rxa_lane_place.png`` and ``runs/rxa_lane_routed.png`` (the
partition, L13), ``runs/ludhiana_rxa_place.png`` and
``runs/ludhiana_rxa_routed.png``, and the trunk picture at the head of the
README (``make top-picture``).
