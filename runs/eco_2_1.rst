Revision 2.1: a metal-only change on release 2.0 (runs E1 to E6)
==================================================================

Revision 2.1 makes two functional changes with the spare cells that
release 2.0 placed, on release 2.0's routed layouts. C1 gives the
partition's loss limit the reset value 5 (CONFIG resets to 0x0504), and C2
lets a port's ALIGN_ERRORS count each alignment left because an enabled
lane lost lock (specification, sections Lock machine, Counters and ring
node, Deskew). The RTL, model and bench change is the patch
``eco/revision_2_1.patch``, which ``make eco-src`` applies to a copy under
``build/eco/src``. ``rtl/``, ``model/`` and ``tb/`` stay those of release
2.0.

The base
--------

``make eco-base-check`` compares the routed DEF, netlist and GDS of both
levels, as the flow of release 2.0 rebuilds them, with the hashes of run
S12 in ``eco/base_2_0.sha256``. They agree byte for byte. The check was
seen to fail on a copy of the partition's DEF with one more comment line
(``make eco-base-selftest``).

.. code-block:: text

   ce50fa51a9f7003a...  build/rxa_lane/6_final.def
   345d17d6e50c24af...  build/rxa_lane/6_final.v
   bfe47be0bd287703...  build/rxa_lane/6_final.gds
   6b875d5b59d37598...  build/ludhiana_rxa/6_final.def
   efaa792af5f8016f...  build/ludhiana_rxa/6_final.v
   675a98985e9e807d...  build/ludhiana_rxa/6_final.gds

How the change is made
----------------------

Each level's change is a committed list of connections
(``eco/rxa_lane.changes``, ``eco/ludhiana_rxa.changes``). The stage
``flow/common/spare_eco.tcl`` reads the routed base, gives each gate of the
list the nearest unused spare of its kind (or of a named group, where the
nearest one left a path short), takes the spare's inputs off its group's
tie nets, connects it, and takes the wires off every net whose pins
changed. No cell is added, removed or moved. ``flow/ludhiana_rxa/eco_route.tcl``
then routes only those nets, with every other net held as special wiring,
and ``scripts/compare_routes.py`` finds every held net byte for byte as in
the base. The final database is the change itself with the routed wires
copied in from the routed DEF (``scripts/def_wires_tcl.py``), so that the
partition's abstract keeps release 2.0's order of pins. The flow's own
extraction, release 2.0's view script and the GDS merge follow, into
``build/rxa_lane_eco`` and ``build/ludhiana_rxa_eco``.

.. list-table::
   :header-rows: 1

   * - Level
     - Spare cells wired in
     - Nets routed again
     - Held nets
     - Routing
   * - ``rxa_lane``
     - 4 (group 11)
     - 9
     - 17,747, all unchanged
     - 5 s, no marker
   * - ``ludhiana_rxa``
     - 26 (groups 3, 4, 8, 9, 16, 20 and 21)
     - 69
     - 31,511, all unchanged
     - 22 s, no marker

C1 in the partition
-------------------

The ring register's bit 0 and its core copy each keep the AND-OR gate that
drives D, which now feeds a spare inverter, and a spare NAND2 of that and
the released reset drives D. D is the old next value out of reset and 1 in
it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Distance to its logic
   * - ring register, inverted next value
     - ``spare_11_inv_1``
     - 15.2 um
   * - ring register, D
     - ``spare_11_nand2_1``
     - 10.2 um
   * - core copy, inverted next value
     - ``spare_11_inv_0``
     - 8.6 um
   * - core copy, D
     - ``spare_11_nand2_0``
     - 8.7 um

Groups 0 to 10 stay whole. On the flow's reading every changed net keeps at
least 254.5 ps of setup at SS and 65.5 ps of hold at FF
(``build/rxa_lane_eco/reports/changed_nets.rpt``), and the partition's
worst slacks are release 2.0's (setup +25.2 ps at SS, hold +9.6 ps at FF).

The abstract equals release 2.0's byte for byte. ``scripts/compare_liberty.py``
compares the timing views of the three corners figure by figure (``make
lane-eco-compare``). The changed figures are the setup arcs of
``ring_in_valid``, ``ring_in_write``, ``ring_in_addr``, ``ring_in_data[8]``
and ``lane_id``, by 53 to 83 ps at SS, and ``ring_clk``'s minimum period
(901.9 to 917.6 ps at SS), which the changed register's own loop through the
two new gates sets. Every other figure lies within 0.25 ps. The plan named
only the ``ring_in_*`` arcs. ``lane_id`` is compared with the ring address
ahead of the register's write enable, so its arcs end at the same register,
and the top ties ``lane_id`` to constants. The comparison is allowed those
three kinds of change and fails on any other; it was seen to fail with
``lane_id`` and the minimum period not yet allowed.

C2 at the top
-------------

The plan's first choice puts the lock-loss term into ``error_counted``'s
next state. ``lane_enable`` comes from the clock control's copy
(``u_clock.u_lane_enable_sync``), whose registers stand at x = 500 um, near
port 1. It reaches port 0's deskew 850 ps after the clock edge at SS, and
the term then missed setup by 79.8 ps (run E2). The change therefore takes
the plan's second form. A spare flop on the port's gated clock registers
``lane_lost``, and the registered loss is counted a cycle later unless
``error_counted`` is already set by another cause of the same alignment.
The specification (section Deskew) and the model say so. Set against the
exclusion of the plan's review (H2), which removes the cycles that
``align_error`` counts, the flop's own ``error_counted`` serves the same
purpose one cycle later, because a loss and another cause of one alignment
fall in one cycle or not at all (the port is leaving in the next). It
keeps ``align_error``, which is late too, out of the flop's input.

.. list-table::
   :header-rows: 1

   * - Gate (port 0, port 1)
     - Port 0 spare
     - Distance
     - Port 1 spare
     - Distance
   * - ``lost01``, AO22 of lanes 0 and 1
     - ``spare_4_ao22``
     - 23.1 um
     - ``spare_8_ao22``
     - 17.4 um
   * - ``lost23_n``, AOI22 of lanes 2 and 3
     - ``spare_4_aoi22``
     - 3.1 um
     - ``spare_8_aoi22``
     - 16.9 um
   * - ``lost23``, INV
     - ``spare_4_inv_1``
     - 1.6 um
     - ``spare_8_inv_1``
     - 1.6 um
   * - ``lost_n``, NOR2
     - ``spare_4_nor2_1``
     - 0.9 um
     - ``spare_8_nor2_1``
     - 0.9 um
   * - ``held``, NOR2 of ``aligned_n`` and ``leaving``
     - ``spare_3_nor2_1``
     - 33.6 um
     - ``spare_20_nor2_1``
     - 49.8 um
   * - ``reset``, INV of ``reset_n``
     - ``spare_16_inv_1``
     - 30.9 um
     - ``spare_8_inv_0``
     - 14.8 um
   * - ``open``, NOR2 of ``port_enable_n`` and reset
     - ``spare_16_nor2_0``
     - 26.7 um
     - ``spare_20_nor2_0``
     - 24.9 um
   * - ``taken_n``, NAND2
     - ``spare_16_nand2_0``
     - 44.7 um
     - ``spare_8_nand2_1``
     - 23.7 um
   * - ``lost_next``, NOR2, the flop's D
     - ``spare_4_nor2_0``
     - 11.8 um
     - ``spare_8_nor2_0``
     - 0.0 um
   * - ``lost_counted``, the flop
     - ``spare_4_flop_0``
     - 0.4 um
     - ``spare_9_flop_0``
     - 68.2 um
   * - ``error_counted``, INV of its QN
     - ``spare_16_inv_0``
     - 31.2 um
     - ``spare_21_inv_0``
     - 42.4 um
   * - ``counted``, NOR2
     - ``spare_16_nor2_1``
     - 11.6 um
     - ``spare_21_nor2_1``
     - 18.1 um
   * - ``error_next``, AO22, ``error_counted``'s D
     - ``spare_16_ao22``
     - 16.1 um
     - ``spare_20_ao22``
     - 40.8 um

The distance is from the spare to the middle of the cells that its
connections reach (``build/ludhiana_rxa_eco/reports/spare_eco_cells.rpt``).
The AND gates that drove each ``error_counted``'s D before (``remap13891``
and ``_24597_``) stay in place without a load. Groups 0, 1, 2, 5, 6, 7, 10
to 15, 17 to 19, 22 and 23 stay whole.

.. list-table:: Runs of the top's change
   :header-rows: 1

   * - Run
     - Change
     - Result in the flow, SS
   * - E2
     - the term in ``error_counted``'s next state, nearest spares
     - -79.8 ps: ``lane_enable[0]`` at 850 ps, then seven gates
   * - E3
     - the term registered without the cycles that ``align_error``
       counts, nearest spares
     - -125.4 ps: ``align_error`` through five gates, and the nearest
       spares spread over groups 3, 4, 5, 16, 20 and 21
   * - E4
     - the registered loss held off by ``error_counted``, groups named
     - changed nets +32.9 ps; sign-off failed the slew of lane 4's enable
       at ``spare_9_ao22/A2`` (320.5 ps against 320)
   * - E5
     - port 1's enable gates in group 8, where lane 4's enable passes
     - -40.8 ps: port 1's flop from ``reset_n`` at 774 ps
   * - E6
     - port 1's reset from the reset tree's buffer beside group 8
       (``rebuffer5798``, 125 ps earlier)
     - every changed net +18.1 ps of setup at SS, +28.2 ps of hold at FF

The pictures show the changed nets (yellow) and the spares that carry them
(red) among the other spare cells (blue), from ``make eco-pictures``.

.. image:: rxa_lane_eco_2_1.png
   :width: 60%

.. image:: ludhiana_rxa_eco_2_1_port0.png
   :width: 100%

.. image:: ludhiana_rxa_eco_2_1_port1.png
   :width: 100%

Timing of the changed paths
---------------------------

The flow's reading is its own extraction in the place-and-route tool, as
for release 2.0. Sign-off's reading takes the SPEF that the sign-off
command extracted in the recorded run S14 (``make eco-signoff-spef-timing``)
into the same timing session, so that only the extraction differs. Run V1
(``runs/eco_2_1_vias.rst``, ``make eco-via-timing``) extracts the same
layouts again in OpenROAD with the kit's via resistance, for reading only,
and its slacks equal those on sign-off's SPEF. V1 also found that the
flow's own SPEF already carries the via resistance, within 2% of OpenROAD's
net by net, because the databases hold the kit's cut values.

.. list-table:: Worst slack over the changed nets (ps)
   :header-rows: 1

   * - Level
     - Check
     - Flow's extraction
     - Sign-off's extraction (S14)
     - OpenROAD with via resistance (V1)
   * - ``rxa_lane``
     - setup at SS
     - 254.5
     - 265.5
     - 265.5
   * - ``rxa_lane``
     - hold at FF
     - 65.5
     - 64.5
     - 64.5
   * - ``ludhiana_rxa``
     - setup at SS
     - 18.1
     - 28.8
     - 28.8
   * - ``ludhiana_rxa``
     - hold at FF
     - 28.2
     - 27.6
     - 27.6

On sign-off's extraction the flow's timer reads the top's worst hold at FF
+1.2 ps in the functional mode and -8.0 ps in the shift mode, at eight
receive scan outputs whose budgets count from a register that this
extraction clocks 5 ps later. These paths are release 2.0's and the change
does not touch them; the sign-off command itself, with its own timer and
the hand-off budgets, reads shift hold +4.3 ps at FF on the same layout
(S14). Flat timing on the via extraction keeps +1.2 ps (func) and +1.0 ps
(shift) of hold at FF, and its latency check fails, because the hand-off
constraints state the clock latency of the flow's reading.

The floorplan check
-------------------

``make eco-floorplan-check`` runs the floorplan check on both ECO'd routed
layouts. It passes 30 items in the partition and 76 at the top, and fails
two: ``spare_ties`` for the groups that carry the change, as the
specification (section Spare cells) says, and ``utilization``, which counts
the fillers of any routed DEF (release 2.0's routed layouts fail it alike).
The target fails on any other set of failed items. Its comparison of
items was run by hand on the check's report of release 2.0's routed
partition, which fails ``utilization`` alone, and rejected it.

.. code-block:: text

   FAIL spare_ties: 6 inputs off their group's tie net, 4 gates driving pins ...
   FAIL spare_ties: 56 inputs off their group's tie net, 24 gates driving pins ...
