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
