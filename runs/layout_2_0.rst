I1 to I3 and L1: the revision 2.0 layouts
==========================================

Revision 2.0 lays out both levels from RTL with the idle marker search,
spare groups at both levels and the top's early cb and memory write trees.
The first integration runs took each change as it stood on its own branch
and built the partition, then the top, in a scratch build.

Partition outline
-----------------

The partition's die was sized from its synthesized cell area at the planned
62% of the core. With the search's isolation gates, clock gates and enable
logic the cell area rose from 2,266.6 to 2,377.3 um2 (run I1), so the die
grew from 83.808 x 46.980 um to 85.104 x 48.060 um, and the top, whose slot
follows the partition's width, from 760.3 x 97.7 um to 774.1 x 98.8 um.
The partition's sign-off on that layout failed its die-area goal:

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 4090.1 (at most 3940)

At the top, global routing of the wider die left gcell edges at capacity
beside port 1's ``input_data`` registers near the north edge (x = 643.5 um,
y = 95 to 97 um), and the routing stage stopped on them:

.. list-table::
   :header-rows: 1

   * - Run
     - Top built with
     - Die (um)
     - Overflowing gcell edges
   * - I1
     - spare groups over the whole north band
     - 774.1 x 98.8
     - 3
   * - I2
     - spare grid stopped 48 um short of the east edge
     - 774.1 x 98.8
     - 2
   * - I3
     - as I2, with the early cb and write trees
     - 774.1 x 98.8
     - 1

The architecture plan keeps the partition's outline and the top's
floorplan and trunk as they are, so the partition now takes release 1.4's
die as a fixed setting (``flow/rxa_lane/settings.tcl``) and the floorplan
check fails any other die (item ``outline``, seen failing in
``make lane-selftest`` on a die two rows taller).

Run L1
------

With the fixed outline the partition starts at 62.8% for its cells
(release 1.4: 61.2%) and reaches 66.0% after placement with its twelve
spare groups and repair. The top keeps 1.4's die of 760.3 x 97.7 um and
routes without overflow. Both levels went from synthesis to GDS in one
``make lane lane-finish top top-finish``:

.. code-block:: text

   floorplan: slot 94.61 um, die 83.808 x 46.980 um, utilization 62.8%
   check_floorplan: PASS utilization: 66.0% of the core, between 62% and 72%
   floorplan: partition 83.808 x 46.980 um, slot 95.040 um, die 760.320 x 97.740 um
   final: setup at SS: worst slack 9.5 ps, total negative slack 0.0 ps
   final: hold at FF: worst slack 5.3 ps, total negative slack 0.0 ps
   final: hold at shift_FF: worst slack 2.0 ps, total negative slack 0.0 ps
   hold_cells: PASS 817 hold cells counted

The partition's flow closed at +9.4 ps of setup at SS and +9.6 ps of hold
at FF. The top holds 817 hold cells, every class at or under its 1.4 count
(``top_hold_cells.rst``).

Flat timing of L1
-----------------

Both levels pass sign-off on L1 but for the record check (the partition's
figures differ from 1.4's, and the top's levels check follows the
partition's verdict), with setup +14.9 ps and hold +9.9 ps in the
partition and setup +14.4 ps and hold +1.2 ps at the top. Flat timing of
the whole hierarchy failed twice:

.. code-block:: text

   flat_func_SS.rpt:FAIL setup slack -2.1 ps, 1 endpoints below 0 ps, worst from
     u_lane0/u_marker_search.chunk_count[1043]$_DFF_P_/QN to u_lane0/u_marker_search.match[43]$_DFF_P_/D
   flat_shift_FF.rpt:FAIL hold slack -2.7 ps, 8 endpoints below 0 ps, worst from
     u_lane1/u_capture_fifo.capture_word[50]$_DFF_P_/QN to scan_out[10]

The setup miss is inside partition 0, between the search's counted and
matched stages. Their clock gates sit on branches of different depth, so the
launch clock reaches ``chunk_count`` about 60 ps after the capture clock
reaches ``match`` at SS, and flat timing, with the top's drive at the
partition's clock pin, reads the path 17 ps worse than the partition alone.
Release 1.4 lost the same 17 ps between the two analyses.

The hold misses are the receive chains' scan outputs. Their last flop is
now ``capture_word[50]``, whose path to the partition's pin is shorter than
that of 1.4's last flop, and the top's delay of these outputs stopped where
one more SLVT buffer would have taken 20 ps of their 22 to 26 ps of
functional setup at SS.

Runs L2 to L7
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - L2
     - partition setup repaired to 15 ps, and the top's scan output delay
       allowed with 20 ps of setup
     - partition +59.7 ps in its flow; at the top every receive scan
       output took a tenth SLVT buffer, hold 10 to 13 ps and setup 0.9 to
       6.1 ps, too far
   * - L3
     - partition as L2; at the top the SLVT buffers of each receive scan
       output go back to LVT one at a time until hold reaches 8 ps or setup
       would fall under 8 ps (``top_scan_output_trim``)
     - flat timing passes in both modes (setup +8.5 ps, hold +5.6 ps func
       and +5.8 ps shift), but sign-off reads hold at the top -13.9 ps at
       FF, 141 endpoints, worst from ``u_clock`` to port 0's east leg
   * - L4
     - L3 with the kit's via resistance set on the technology before the
       flow's extraction
     - the place-and-route tool's extraction ignores it, and the SPEF is
       byte for byte L3's
   * - L5
     - L3 with the top's hold ECO reading an OpenROAD extraction with the
       kit's via resistance, as sign-off extracts
     - the ECO took 700 more hold cells (1,512 in all, 773 of them
       outside the named classes), so it was not kept
   * - L6
     - L1's partition (setup repaired to 0 ps) with the top's scan output
       trim of L3
     - sign-off slack at the top passes (36 of 36 items); flat shift hold
       +1.3 ps, flat func setup -2.1 ps as L1
   * - L7
     - L6 with the partition's routing stage repairing setup to 15 ps
     - the top's global route left 20 gcell edges overflowing

The cause of L3's sign-off hold miss is the extraction. Sign-off extracts
with the kit's via resistance, and the place-and-route tool's extraction
takes none. On L3, sign-off clocked ``u_port0.u_primitive_check`` 290.0 ps
after the edge at FF and the flow 269.7 ps, and its capacitance on the
stages of port 0's east leg was 3 to 9% higher. The legs are matched on the
flow's figures, so any change of the partition's views, which moves the
top's trees, can open such a gap. L1 and L6 happen to fall within the
margin. The extraction of L5 is the fix at the cause, but the legs must then
be matched on it too, not only the ECO.

L6 is the layout of revision 2.0 at this point. Its flat setup miss of
-2.1 ps stands in ``tb/pending``.
