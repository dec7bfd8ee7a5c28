I1 to I3 and L1 to L10: the revision 2.0 layouts
================================================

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

Runs L8 to L10: flat setup and block-wide skew
----------------------------------------------

Two of the project's figures missed on L6: flat timing read -2.1 ps of
setup at SS in partition 0's search, and the block-wide core_clk skew at SS
was 140.9 ps against 120 ps. Each run below changed one level at a time
and was judged on the flow's timing, the hold cell count (``make
hold-cells``) and the clock figures (``make clock-figures``).

The skew's two ends were read from the flat session at SS, by the mid
arrival of every core_clk sink: the partitions' latest registers, the
search's result stage, stood at 414.5 ps, 36 ps after the top's mean of
378.4 ps, and port 0's memories 2 and 3 at 273.7 and 274.6 ps. Every other
sink stood at 312.5 ps or later. The clock tree stage had hung those two
memories' clock buffers four nets up their port's register tree, which
clocked them 106 ps ahead of their registers once routed; memory 1 stood
three nets up, 68 ps ahead.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - L8
     - at the top's clock tree stage, a memory's climb is taken back where
       it leaves the memory more than 90 ps ahead of its leg at SS (two
       steps stood 37, three about 80 and four about 120 ps ahead there)
     - memories 2 and 3 of port 0 stop three nets up; skew at SS 105.8 ps.
       But the routing stage's hold repair, on global-route clock estimates
       that the move changed by a few ps, took 1,791 hold cells (cb 918,
       rest 667), so it was not kept
   * - L9
     - L6's tree and routing kept; on the routed and extracted layout, a
       memory more than 80 ps ahead of the top's mean has its clock buffers
       moved one tree net down, and those nets are routed again
     - memories 2 and 3 lead by 68.4 and 70.0 ps. The leg's end net,
       routed again, changed which register stands at the mean in the
       shift constraints, one 10 ps later at FF (``spare_5_flop_1`` at
       258.6 ps in place of ``u_port0.u_deskew.band_data[10]`` at 248.8
       ps), and the receive scan outputs missed hold by 3.5 ps in the
       flow; not kept
   * - L10
     - partition: a setup ECO stage after routing
       (``flow/rxa_lane/eco.tcl``). Top: L6's tree and routing kept, and a
       memory clock stage after routing (``flow/ludhiana_rxa/
       memory_clocks.tcl``) puts a strong buffer and a delay buffer in
       front of each clock pin of a memory over the 80 ps lead limit, next
       to the memory, with every other cell locked
     - partition setup at SS in its flow 25.2 ps (from 9.4), 294 cells to
       SLVT; memories 2 and 3 of port 0 lead by 66.0 and 64.7 ps; 817 hold
       cells, every class as at L6; flat timing and clock figures pass
       (below)

The partition's ECO swaps cells of register-to-register paths under 25 ps
at SS to their SLVT twins, which have the same footprint, so no cell moves
and no wire changes. Sequential cells, and every cell on a path from or to
a data port or loading one, keep their flavour. The partition's FF and TT
timing views came out byte for byte those of L6, and the SS view differs
only in core_clk's minimum period (699.7 to 685.3 ps), so the top's layout
built on it is L6's up to its routing, byte for byte. The margin of 25 ps
covers the 11.5 ps by which flat timing read the search's paths worse than
the partition alone.

The memory clock stage changes no net of the tree: the new cells stand
between each memory's own clock buffer and its clock pin, and only their
nets are routed again. Hold at the top before the hold ECO is then that of
L6 in every scene (func FF +2.9 ps, shift FF +2.0 ps), and the ECO adds
the same cells.

.. list-table:: L10 against L6
   :header-rows: 1

   * - Figure
     - L6
     - L10
   * - Partition setup at SS, flow / sign-off (lane_so1)
     - +9.4 / +14.9 ps
     - +25.2 / +31.7 ps
   * - Flat timing, func setup at SS
     - -2.1 ps
     - +9.5 ps
   * - Flat timing, func hold at FF; shift hold at FF
     - +5.3 ps; +1.3 ps
     - +5.3 ps; +1.2 ps
   * - Block-wide core_clk skew, SS / TT / FF
     - 140.9 / 107.2 / 89.4 ps
     - 102.2 / 79.6 / 68.1 ps
   * - Port 0 memory clocks, mid arrival at SS
     - 273.7 to 350.3 ps
     - 312.3 to 350.3 ps (memories 2 and 3 at 312.3 and 313.7)
   * - Hold cells at the top
     - 817
     - 817
   * - Top flow, setup at SS; hold at FF; hold at shift FF
     - +9.4; +5.3; +6.1 ps
     - +9.4; +5.3; +6.1 ps

L10 is the layout of revision 2.0. Run S12 (``release.rst``) signs it off.


Figures of release 2.0 worse than release 1.4's
-----------------------------------------------

Every figure meets its limit. These are worse than 1.4's (README, Targets
and results), with the cause as far as it was read:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 2.0
     - Cause
   * - Top setup (sign-off)
     - +16.2 ps
     - +7.2 ps
     - the worst end is the receive scan output ``scan_out[10]`` in func at
       SS; its path carries the hold buffers that shift hold at FF needs,
       and the partition's last receive-chain flop (``capture_word[50]``)
       reaches its pin sooner than 1.4's, so more of them (section on
       L1 above)
   * - Top hold (sign-off), func FF
     - +3.3 ps
     - +1.2 ps
     - ``u_port1.transcode_data[246]`` to ``transit_data[246]``; the hold
       ECO repairs to 5 ps on the flow's extraction (worst +5.3 ps there),
       and sign-off, on its own extraction with the kit's via resistance,
       reads the worst end 4.1 ps lower (runs L3 to L5); this path was
       not compared between the two
   * - Top hold (sign-off), shift FF; flat shift hold at FF
     - +6.3 ps; +5.2 ps
     - +4.3 ps; +1.2 ps
     - a scan path into ``u_port0.u_deskew.error_counted`` in sign-off;
       flat timing's worst is the receive scan output ``scan_out[10]``,
       whose window between shift hold and func setup is about 15 ps
       (layout L1 above)
   * - core_clk insertion at SS, partition and block
     - 102 ps; 432.4 ps
     - 123 ps; 446.9 ps
     - the marker search's registers stand behind a stage clock gate and
       its subtree inside the partition, one level more than at 1.4; the
       latest flop is in a search
   * - Block-wide core_clk skew at SS
     - 77.2 ps
     - 102.2 ps
     - the search's result stage is the latest sink (36 ps after the top's
       mean), and port 0's memories stand up to 66 ps ahead of it, hung
       early for their write data's hold in place of 1.4's 474 hold cells
       (H4)
   * - Port registers on core_clk at SS, top's own registers
     - 19.6 ps
     - 24.8 ps
     - ``u_port0.mac_data``, 24.8 ps before the mean, within the 35.45 ps
       limit; not traced further
   * - SLVT share, partition and top
     - 5.7%; 9.7%
     - 9.6%; 14.5%
     - in the partition, 294 cells of the setup ECO give 1.8 points; the
       rest, and the top's rise, were not traced cell by cell
   * - Mutants caught, design bench alone
     - 30 of 30, 20 of 20
     - 29 of 30, 17 of 20 (partition); 29 of 30, 20 of 20 (top)
     - survivors read in ``mutants.rst`` (M4): four change only whether the
       search toggles, or nothing; partition 97 is a real survivor that the
       locked bench's listed seeds do not reach
   * - Cells at first synthesis and after routing, partition
     - 13,827; 15,267
     - 14,280; 15,996
     - the search's clock gates, enable logic and isolation, and 180 spare
       cells (section Partition outline above)
