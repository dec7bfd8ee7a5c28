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

Test runs that decided something are recorded beside these: ``mutants.rst``
(M1).
