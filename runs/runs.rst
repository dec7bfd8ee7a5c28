Runs
====

Each row is one run of the flow at full size. Slack is the worst setup slack
at SS (0.63 V, 100 C) with 5% OCV and the setup uncertainty: with estimated
parasitics and ideal clocks at placement, and from the sign-off command's
extraction after routing. Hold is the worst hold slack over both modes and
all corners. Hold, overflow and DRC count are not measured before routing.
Areas are standard-cell area, without the SRAMs and partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - rxa_lane
     - placement
     - 13,827 synthesized, 17,714 placed
     - +1.2
     - 0
     - not run
     - not run
     - not run
     - 2,468
     - first_placement.rst
   * - P1
     - ludhiana_rxa
     - placement
     - 13,932 synthesized
     - +55.0
     - 0
     - not run
     - not run
     - not run
     - 2,758 at floorplan
     - first_placement.rst
   * - P2
     - rxa_lane
     - placement, scan stitched
     - 13,827 synthesized, 14,624 placed
     - -2.0
     - 0
     - not run
     - not run
     - not run
     - 2,336
     - scan_stitching.rst
   * - P2
     - ludhiana_rxa
     - placement, scan stitched
     - 13,932 synthesized
     - -33.9
     - -296
     - not run
     - not run
     - not run
     - 2,758 at floorplan
     - scan_stitching.rst
   * - P3
     - rxa_lane
     - routed, GDS, full sign-off run
     - 13,827 synthesized, 14,901 final
     - +22.1
     - 0
     - +7.7
     - 0
     - 0 (router); DRC deck clean
     - 2,381
     - partition_routing.rst
   * - T1
     - ludhiana_rxa
     - clock trunk (trial)
     - 13,932 synthesized
     - -158.7
     - -3,312
     - -87.3 (shift)
     - not run
     - not run
     - not measured
     - top_trunk.rst

   * - P4
     - rxa_lane
     - routed, GDS, views, whole sign-off run: SIGNOFF PASS
     - 13,827 synthesized, 15,267 final
     - +21.2
     - 0
     - +8.9
     - 0
     - 0 (router); DRC deck clean
     - 2,416
     - top_closure.rst (partition)
   * - R1
     - ludhiana_rxa
     - routed, 0 router markers
     - 13,932 synthesized
     - +12.3 (flow, extracted)
     - 0
     - +1.6
     - 0 (from 1,706)
     - 0 (from 740)
     - not measured
     - top_routing.rst
   * - R2
     - ludhiana_rxa
     - routed, hold ECO
     - 13,932 synthesized
     - +11.9 (flow, extracted)
     - 0
     - -30.9 (shift, flow)
     - 0
     - 0
     - not measured
     - top_closure.rst
   * - R3
     - ludhiana_rxa
     - routed, GDS, views, whole sign-off runs
     - 13,931 synthesized, 36,045 final
     - +0.2 (sign-off)
     - 0
     - -4.8 (shift, pending); +9.6 func
     - 0
     - 0 (router); DRC deck clean
     - 4,541
     - top_signoff.rst
   * - C1
     - ludhiana_rxa
     - routed, partial sign-off
     - 13,931 synthesized
     - -0.1 (sign-off)
     - -0.1
     - +10.6
     - 0
     - 0 (router)
     - not measured
     - top_closure_misses.rst
   * - C2
     - ludhiana_rxa
     - routed, partial sign-off
     - 13,931 synthesized
     - +15.3 (sign-off)
     - 0
     - +10.2
     - 0
     - 0 (router)
     - not measured
     - top_closure_misses.rst
   * - C3, C4
     - ludhiana_rxa
     - routed, partial sign-off
     - 13,931 synthesized
     - -7.7 (sign-off, C4)
     - -57.7
     - +9.2
     - 0
     - 0 (router)
     - not measured
     - top_closure_misses.rst
   * - C5
     - ludhiana_rxa
     - routed, GDS, views, whole sign-off run
     - 13,931 synthesized, 35,888 final
     - +14.5 (sign-off)
     - 0
     - +9.9
     - 0
     - 0 (router); DRC deck clean
     - 4,692
     - top_closure_misses.rst
   * - S1
     - both
     - built from an empty build/ by make signoff, recorded sign-off runs
     - as P4 and C5, cell for cell
     - +21.2 (rxa_lane), +14.5 (ludhiana_rxa)
     - 0
     - +8.9, +9.9
     - 0
     - 0 (router); DRC deck clean
     - 2,416 (rxa_lane), 4,692 (ludhiana_rxa)
     - release.rst
   * - H1
     - ludhiana_rxa
     - routed, flow timing only
     - 13,931 synthesized; 2,451 hold cells
     - +1.1 (flow)
     - 0
     - -22.2 (flow, receive-chain scan outputs)
     - 0
     - 0 (router)
     - not measured
     - top_hold_cells.rst
   * - SP1
     - rxa_lane
     - routed, 1.4 RTL with twelve spare groups; sign-off logic and timing
     - 14,864 placed, 180 of them spares
     - -1.4 at placement; +7.3 flow after routing
     - 0
     - +10.2 (flow)
     - 0
     - 0 (router)
     - not measured
     - layout_2_0.rst
   * - SP2
     - ludhiana_rxa
     - routed, SKEW RTL with 24 spare groups; sign-off logic and timing
     - 26,288 placed, 360 of them spares; 31,360 routed
     - not measured
     - 0
     - -1.2 (sign-off, func FF, transcode to transit); flow shift FF -4.1
     - 0 once the spare grid stopped 48 um short of the east edge (32 edges before)
     - 0 (router)
     - not measured
     - layout_2_0.rst
   * - I1
     - both
     - partition routed, sign-off; top stopped at global route
     - 14,911 synthesized (rxa_lane)
     - +17.8 (rxa_lane, sign-off)
     - 0
     - +6.0 (rxa_lane, sign-off)
     - 3 gcell edges (top)
     - not routed (top)
     - die 4,090 (rxa_lane), goal 3,940
     - layout_2_0.rst
   * - I2
     - ludhiana_rxa
     - stopped at global route
     - as I1
     - not measured
     - 0
     - not measured
     - 2 gcell edges
     - not routed
     - die 774.1 x 98.8 um
     - layout_2_0.rst
   * - I3
     - ludhiana_rxa
     - stopped at global route
     - as I1, with the early cb and write trees
     - not measured
     - 0
     - not measured
     - 1 gcell edge
     - not routed
     - die 774.1 x 98.8 um
     - layout_2_0.rst
   * - L1
     - both
     - routed at the fixed outline, GDS, whole sign-off runs, flat timing
     - 14,280 synthesized (rxa_lane), 14,730 (ludhiana_rxa); 817 hold cells at the top
     - +14.9 (rxa_lane), +14.4 (ludhiana_rxa); flat -2.1
     - 0; flat -2.1
     - +9.9, +1.2; flat shift FF -2.7
     - 0
     - 0 (router); DRC deck clean
     - 2,509 (rxa_lane), 4,085 (ludhiana_rxa)
     - layout_2_0.rst
   * - L2
     - both
     - routed; partition setup repaired to 15 ps, scan output guard relaxed at the top
     - as L1
     - +59.7 (rxa_lane flow); +0.9 (top flow)
     - 0
     - +9.6 (rxa_lane flow), +5.2 (top flow)
     - 0
     - 0 (router)
     - not measured
     - layout_2_0.rst
   * - L3
     - both
     - routed; partition as L2, scan outputs trimmed to LVT at the top; flat timing
     - as L1
     - +8.3 (top flow); flat +8.5
     - 0
     - +4.3 (top flow, shift FF); flat +5.6 func, +5.8 shift
     - 0
     - 0 (router)
     - not measured
     - layout_2_0.rst
   * - L4
     - both
     - as L3, the kit's via resistance set before the flow's extraction
     - as L1
     - as L3 (the extraction was byte for byte L3's)
     - 0
     - as L3
     - 0
     - 0 (router)
     - not measured
     - layout_2_0.rst
   * - L5
     - ludhiana_rxa
     - routed; hold ECO on an OpenROAD extraction with the kit's via resistance
     - 1,512 hold cells
     - +8.5 (flow)
     - 0
     - +5.3 (flow)
     - 0
     - 0 (router)
     - not measured
     - layout_2_0.rst
   * - L6
     - both
     - L1's partition, L3's top scan output trim; flat timing
     - 14,280 synthesized, 15,996 routed (rxa_lane); 14,730, 29,167 (ludhiana_rxa); 817 hold cells
     - +9.4 (top flow); flat -2.1
     - 0; flat -2.1
     - +5.3 (top flow); flat +5.3 func, +1.3 shift
     - 0
     - 0 (router)
     - 2,509 (rxa_lane), 4,085 (ludhiana_rxa)
     - layout_2_0.rst
   * - L7
     - both
     - L6 with the partition's routing repairing setup to 15 ps; stopped at the top's global route
     - as L6
     - +23.3 (rxa_lane flow)
     - 0
     - +9.5 (rxa_lane flow)
     - 20 gcell edges (top)
     - not routed (top)
     - not measured
     - layout_2_0.rst
   * - S11
     - both
     - L6 signed off whole by make signoff --record
     - as L6
     - +14.9 (rxa_lane), +7.2 (ludhiana_rxa)
     - 0
     - +9.9, +1.2 (func FF); shift FF +4.3 at the top
     - 0
     - 0 (router); DRC deck clean
     - 2,509 (rxa_lane), 4,085 (ludhiana_rxa)
     - release.rst
   * - L8
     - ludhiana_rxa
     - routed; memory clock climb held to 90 ps ahead of its leg at the tree stage
     - 1,791 hold cells
     - +8.1 (flow)
     - 0
     - +5.2 (flow, shift FF)
     - 0
     - 0 (router)
     - not measured
     - layout_2_0.rst
   * - L9
     - ludhiana_rxa
     - routed; L6 with memory clock buffers one tree net down after routing
     - 817 hold cells
     - +9.4 (flow)
     - 0
     - -3.5 (flow, shift FF, scan outputs)
     - 0
     - 0 (router)
     - not measured
     - layout_2_0.rst
   * - L10
     - both
     - partition setup ECO (294 cells to SLVT); top memory clock stage (8 buffers); flat timing and clock figures
     - 14,280 synthesized, 15,996 routed (rxa_lane); 14,730, 29,175 (ludhiana_rxa); 817 hold cells
     - +25.2 (rxa_lane flow), +9.4 (top flow); flat +9.5
     - 0
     - +9.6 (rxa_lane flow), +5.3 (top flow); flat +5.3 func, +1.2 shift
     - 0
     - 0 (router)
     - 2,509 (rxa_lane), 4,085 (ludhiana_rxa)
     - layout_2_0.rst
   * - S12
     - both
     - L10 signed off whole by make signoff --record
     - as L10
     - +31.7 (rxa_lane), +7.2 (ludhiana_rxa)
     - 0
     - +9.9, +1.2 (func FF); shift FF +4.3 at the top
     - 0
     - 0 (router); DRC deck clean
     - 2,509 (rxa_lane), 4,085 (ludhiana_rxa)
     - release.rst
   * - S13
     - both
     - release 2.0 from a clean checkout of 7625bc4, make signoff SIGNOFF_FLAGS=--release
     - as L10, byte for byte
     - as S12
     - 0
     - as S12
     - 0
     - as S12
     - as S12
     - release.rst
   * - E1
     - rxa_lane
     - revision 2.1 C1 by spares on L10 (4 cells of group 11, 9 nets routed again, every other net held)
     - as L10, no cell added, removed or moved
     - +25.2 (flow); changed nets +254.5
     - 0
     - +9.6 (flow); changed nets +65.5
     - 0
     - 0 (router)
     - 2,509
     - eco_2_1.rst
   * - E2
     - ludhiana_rxa
     - revision 2.1 C2 as a term of error_counted's next state, nearest spares
     - as L10
     - -79.8 (flow, lane_enable to port 0's error_counted)
     - -89.1
     - +5.3 (flow)
     - 0
     - 0 (router)
     - 4,085
     - eco_2_1.rst
   * - E3
     - ludhiana_rxa
     - C2 registered in a spare flop without align_error's cycles, nearest spares
     - as L10
     - -125.4 (flow, align_error through five gates)
     - -227.3
     - +5.3 (flow)
     - 0
     - 0 (router)
     - 4,085
     - eco_2_1.rst
   * - E4
     - ludhiana_rxa
     - C2 registered, held off by error_counted, groups named
     - as L10
     - +9.4 (flow); changed nets +32.9
     - 0
     - +5.3 (flow)
     - 0
     - 0 (router); sign-off slew 320.5 ps at spare_9_ao22/A2
     - 4,085
     - eco_2_1.rst
   * - E5
     - ludhiana_rxa
     - E4 with port 1's enable gates in group 8
     - as L10
     - -40.8 (flow, reset_n to port 1's flop)
     - -40.8
     - +5.3 (flow)
     - 0
     - 0 (router)
     - 4,085
     - eco_2_1.rst
   * - E6
     - ludhiana_rxa
     - E5 with port 1's flop reset from the buffer beside group 8 (26 spares, 69 nets routed again)
     - as L10, no cell added, removed or moved
     - +9.4 (flow); changed nets +18.1
     - 0
     - +5.3 (flow); changed nets +28.2
     - 0
     - 0 (router)
     - 4,085
     - eco_2_1.rst
   * - V1
     - both
     - E1 and E6 timed on an OpenROAD extraction with the kit's via resistance, for reading only
     - as E1, E6
     - +30.7 (rxa_lane), +7.2 (top); changed nets +265.5, +28.8
     - 0
     - +9.9, +1.2 (func FF); shift FF -8.0 at the top's receive scan outputs
     - 0
     - not run
     - as E1, E6
     - eco_2_1_vias.rst
   * - S14
     - both
     - E1 and E6 signed off whole as rxa_lane_eco and ludhiana_rxa_eco by make signoff --record
     - as E1, E6
     - +31.7 (rxa_lane_eco), +7.2 (ludhiana_rxa_eco)
     - 0
     - +9.9, +1.2 (func FF); shift FF +4.3 at the top
     - 0
     - 0 (router); DRC deck clean
     - 2,509 (rxa_lane), 4,085 (ludhiana_rxa)
     - release.rst
   * - S15
     - both
     - release 2.1 from a clean checkout of de559d5, make signoff SIGNOFF_FLAGS=--release
     - as S14, byte for byte
     - as S14
     - 0
     - as S14
     - 0
     - as S14
     - as S14
     - release.rst
   * - L11
     - both
     - routed from the revision 3.0 RTL with release 2.0's settings; sign-off timing and crossings
     - 14,499 synthesized, 16,313 routed (rxa_lane); 14,806 synthesized, 1,256 hold cells (ludhiana_rxa)
     - +29.5 (rxa_lane), +12.9 (ludhiana_rxa, sign-off)
     - 0
     - +4.5, +4.1 (sign-off)
     - 0
     - 0 (router)
     - 2,547 (rxa_lane)
     - layout_3_0.rst
   * - L12
     - ludhiana_rxa
     - L11 with the transit registers on the memory leg; routed, sign-off timing
     - 29,035 routed, 660 hold cells
     - +16.0 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0 (router)
     - 4,173
     - layout_3_0.rst
   * - S16
     - both
     - L11's partition and L12's top signed off whole by make signoff --record
     - as L11, L12
     - +29.5 (rxa_lane), +16.0 (ludhiana_rxa)
     - 0
     - +4.5, +5.4 (func FF); shift FF +6.6 at the top
     - 0
     - 0 (router); DRC deck clean
     - 2,547 (rxa_lane), 4,173 (ludhiana_rxa)
     - release.rst
   * - S17
     - both
     - release 3.0 from a clean checkout of 542be81, make signoff SIGNOFF_FLAGS=--release
     - as S16, byte for byte
     - as S16
     - 0
     - as S16
     - 0
     - as S16
     - as S16
     - release.rst
   * - L13
     - both
     - routed from the revision 3.1 RTL with release 3.0's settings; the top stopped at global routing
     - 14,653 synthesized, 16,426 routed (rxa_lane); 14,804 synthesized (ludhiana_rxa)
     - +26.3 (rxa_lane, flow)
     - 0
     - +9.3 (rxa_lane, flow)
     - 0 (rxa_lane); 24 gcell edges (ludhiana_rxa)
     - 0 (router, rxa_lane)
     - 2,542 (rxa_lane)
     - layout_3_1.rst
   * - L14
     - ludhiana_rxa
     - L13 with the strip east of lane 7 kept out of global placement; routed
     - 29,452 routed, 751 hold cells
     - +15.9 (flow)
     - 0
     - +5.4 (flow)
     - 0
     - 0 (router)
     - 4,045
     - layout_3_1.rst
   * - S18
     - both
     - L13's partition and L14's top signed off whole by make signoff --record
     - as L13, L14
     - +31.2 (rxa_lane), +16.8 (ludhiana_rxa)
     - 0
     - +9.2, +5.0 (func FF); shift FF +5.0 at the top
     - 0
     - 0 (router); DRC deck clean
     - 2,542 (rxa_lane), 4,045 (ludhiana_rxa)
     - release.rst
   * - S19
     - both
     - release 3.1 from a clean checkout of 9d4f428, make signoff SIGNOFF_FLAGS=--release
     - as S18, byte for byte
     - as S18
     - 0
     - as S18
     - 0
     - as S18
     - as S18
     - release.rst
   * - H2
     - ludhiana_rxa
     - routed, flow timing only
     - 13,931 synthesized, 30,448 final
     - +7.8 (flow)
     - 0
     - +5.3 (flow)
     - 0
     - 0 (router)
     - 4,050
     - top_hold_cells.rst
   * - H3
     - ludhiana_rxa
     - routed; sign-off slack, clocks and drop
     - 13,931 synthesized, 29,661 final
     - +5.7 (sign-off)
     - 0
     - +2.0
     - 0
     - 0 (router)
     - 3,982
     - top_hold_cells.rst
   * - S2
     - both
     - recorded sign-off runs at 2a91261
     - rxa_lane as P4; ludhiana_rxa as H3, cell for cell
     - +21.2 (rxa_lane), +5.7 (ludhiana_rxa)
     - 0
     - +8.9, +2.0
     - 0
     - 0 (router); DRC deck clean
     - 2,416 (rxa_lane), 3,982 (ludhiana_rxa)
     - top_hold_cells.rst, release.rst
   * - S3
     - both
     - built from an empty build/ at 5090e88 by make signoff, release runs
     - as S2, byte for byte
     - +21.2 (rxa_lane), +5.7 (ludhiana_rxa)
     - 0
     - +8.9, +2.0
     - 0
     - 0 (router); DRC deck clean
     - 2,416 (rxa_lane), 3,982 (ludhiana_rxa)
     - release.rst
   * - S4
     - both
     - recorded sign-off runs at 074a0ea, the 1.2 bench and hand-off
     - S2's layout files, not rebuilt
     - +21.2 (rxa_lane), +5.7 (ludhiana_rxa)
     - 0
     - +8.9, +2.0
     - 0
     - 0 (router); DRC deck clean
     - 2,416 (rxa_lane), 3,982 (ludhiana_rxa)
     - release.rst, mutants.rst
   * - S5
     - both
     - built from an empty build/ at 5c8626e by make signoff, release runs
     - as S4, byte for byte
     - +21.2 (rxa_lane), +5.7 (ludhiana_rxa)
     - 0
     - +8.9, +2.0
     - 0
     - 0 (router); DRC deck clean
     - 2,416 (rxa_lane), 3,982 (ludhiana_rxa)
     - release.rst

   * - K9
     - ludhiana_rxa (SKEW ECO)
     - routed, on the routed 1.2 top, with a partial sign-off run
     - 1,156 added, 58 removed, none moved
     - +16.2 (sign-off)
     - 0
     - +0.9 (sign-off)
     - 0
     - 0 (router); DRC deck clean
     - 4,141 (sign-off's cell area)
     - eco_skew.rst

   * - S6
     - both
     - recorded sign-off runs at 434f63f: the partition of 1.2 and the
       changed top
     - 15,267 (rxa_lane); 30,759 (ludhiana_rxa_eco)
     - +21.2 (rxa_lane), +16.2 (ludhiana_rxa_eco)
     - 0
     - +8.9, +0.9
     - 0
     - 0 (router); DRC deck clean
     - 2,416 (rxa_lane), 4,141 (ludhiana_rxa_eco)
     - release.rst

   * - S7
     - both
     - built from an empty build/ at feb9e53 by make signoff, release runs
     - as S6, byte for byte
     - +21.2 (rxa_lane), +16.2 (ludhiana_rxa_eco)
     - 0
     - +8.9, +0.9
     - 0
     - 0 (router); DRC deck clean
     - 2,416 (rxa_lane), 4,141 (ludhiana_rxa_eco)
     - release.rst

   * - K11
     - ludhiana_rxa (SKEW ECO)
     - routed, hold on the paths of moved flops, with partial sign-off runs
       (K10 before it)
     - 1,167 added, 58 removed, none moved
     - +16.2 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0 (router); DRC deck clean
     - 4,142 (sign-off's cell area)
     - eco_skew.rst

   * - S8
     - both
     - recorded sign-off runs at fa2b219: the partition of 1.2 and the
       changed top of K11, with the 1.4 bench
     - 15,267 (rxa_lane); 30,770 (ludhiana_rxa_eco)
     - +21.2 (rxa_lane), +16.2 (ludhiana_rxa_eco)
     - 0
     - +8.9, +3.3
     - 0
     - 0 (router); DRC deck clean
     - 2,416 (rxa_lane), 4,142 (ludhiana_rxa_eco)
     - release.rst

   * - S9
     - both
     - recorded sign-off runs at 7e79788 by make signoff-1.2: the partition
       and the 1.2 top, with the 1.4 bench
     - 15,267 (rxa_lane); 29,661 (ludhiana_rxa)
     - +21.2 (rxa_lane), +5.7 (ludhiana_rxa)
     - 0
     - +8.9, +2.0
     - 0
     - 0 (router); DRC deck clean
     - 2,416 (rxa_lane), 3,982 (ludhiana_rxa)
     - release.rst

   * - S10
     - both
     - built from an empty build/ at 7e79788 by make signoff, release runs
     - as S8, byte for byte
     - +21.2 (rxa_lane), +16.2 (ludhiana_rxa_eco)
     - 0
     - +8.9, +3.3
     - 0
     - 0 (router); DRC deck clean
     - 2,416 (rxa_lane), 4,142 (ludhiana_rxa_eco)
     - release.rst
   * - H4
     - ludhiana_rxa
     - routed from rtl/; sign-off timing only
     - 929 hold cells, against 1,676 with 1.4's flow
     - +20.5 (sign-off)
     - 0
     - +5.4
     - 0
     - 0 (router)
     - not measured
     - top_hold_cells.rst

Test runs that decided something are recorded beside these: ``mutants.rst``
(M1), ``handoff_reference.rst`` (HC1, the hand-off constraints on the S2
layouts, and HC2, the shift constraints timed by both timers),
``eco_route.rst`` (RT1, routing an ECO with the other nets held),
``eco_skew.rst`` (K0 to K8, the SKEW ECO's method, and K10, the first try
at the hold of moved flops), ``regress.rst`` (RG1 to RG3, the seed
regressions), ``mutants.rst`` (M2 to M4), ``power.rst`` (PW1 and PW2,
the partition's power by unit), ``hc5.rst`` (HC5, the two timers on the
search's compare paths and the port register goal at SS) and
``tests_2_1.rst`` (T1, the tests of revision 2.1, its mutants and the seed
regression RG4) and ``tests_3_0.rst`` (T2, the tests of the revision 3.0
mends), with their mutants in ``mutants.rst`` (M6).
