L11 and L12: the revision 3.0 layouts
=====================================

Revision 3.0 lays out both levels again from RTL, with the change of
revision 2.1 in the sources and the five mends of the transcode code, the
marker period, the port enable, the port gates through a ring reset and
the first configuration copy (``tests_3_0.rst``). The flow's settings are
release 2.0's. Both runs were made with ``make all check-routed
check-slack`` in the working checkout, at 6 threads for the partition and
the top's own thread settings.

Run L11
-------

The mended RTL synthesizes to 14,499 cells in the partition (release 2.0:
14,280) and 14,806 of the top's own logic (14,730). The partition's 30 new
registers are the configuration copy's first sample (26 bits), its wait
count (3) and the lock machine's registered last-group flag. Both levels
routed with no overflow and no router marker, and the partition kept
release 2.0's outline:

.. code-block:: text

   check_floorplan: PASS utilization: 66.9% of the core, between 62% and 72%
   rxa_lane final: setup at SS: worst slack 25.2 ps, hold at FF: worst slack 4.1 ps
   ludhiana_rxa final: setup at SS: worst slack 10.3 ps, hold at FF: worst slack 6.4 ps
   ludhiana_rxa final: hold at shift_FF: worst slack 5.1 ps
   hold_cells: PASS 1256 hold cells counted

The partition's flow hold at FF (+4.1 ps) is the path from ``scan_in[4]``
to the first scan flop of a receive chain, which the flow times in func
with ``scan_en`` free. Sign-off holds ``scan_en`` at 0 there and read the
partition at setup +29.5 ps and hold +4.5 ps, and the top at setup
+12.9 ps and hold +4.1 ps (``--only
slack,clocks,electrical,crossings,structure,constrained,exceptions,sdc``).
Both failed only ``crossings``, on the configuration copy's first sample
and on the ring reset's new synchronizer into ``core_clk``:

.. code-block:: text

   fail qualified/*.ring_threshold: u_ring_node.u_config_sync.first_value[0] takes
     u_ring_node.ring_threshold with no select, enable or clock gate that follows from
     a listed synchroniser out of ring_clk (data that is only flagged valid is of the
     scheme other)
   fail unlisted/func: 1 crossings with no [[crossing]] entry:
     u_ring_reset_sync.sync_stage[1] (ring_clk) to u_clock.u_ring_core_reset_sync.sync_stage[0] (core_clk)

The first sample is an unsynchronized capture by design, made safe by the
wait and the toggle rather than by its enable, so both configurations list
it as scheme ``other`` with that reason, and the top lists the ring reset's
two-stage synchronizer. ``crossings`` then passed at both levels.

The top's 1,256 hold cells break the plan's goal of at most 1,000, with
467 of them on ``transit_data`` (release 2.0: 106):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.4
     - 2.0
     - L11
     - L12
   * - ``cb<p>`` inputs
     - 612
     - 498
     - 536
     - 430
   * - memory write data
     - 474
     - 30
     - 0
     - 0
   * - ``band_data``
     - 84
     - 0
     - 2
     - 3
   * - ``transit_data``
     - 107
     - 106
     - 467
     - 7
   * - output ports
     - 40
     - 32
     - 16
     - 51
   * - ``mac_data``
     - 33
     - 17
     - 30
     - 26
   * - the rest
     - 140
     - 134
     - 205
     - 143
   * - all
     - 1,533
     - 817
     - 1,256
     - 660

The routing stage found port 0's ``transit_data`` up to 49.6 ps short of
hold at FF, and sign-off showed why on port 1 (L11, func FF):

.. code-block:: text

   u_port1.transcode_data[113]/CLK   204.8 ps  (leg port1_sram)
   u_port1.transit_data[113]/CLK     266.3 ps  (leg port1_east)

Each port register takes the nearer of its port's two legs, and the
transcode and transit registers now stand astride the midpoint between
them: port 0's transcode registers at x = 443 to 461 um, its transit
registers at 462 to 485 um, with the midpoint at 472.5 um. A pair split
across the legs launches on the memory leg and captures on the east leg,
whose long wires make it later at FF. In release 2.0 the same pairs stood
further from the midpoint, and ``runs/top_hold_cells.rst`` had already
traced the class's 106 cells to the two legs.

Run L12
-------

The clock tree stage now puts every transit register on its port's memory
leg with the transcode registers that feed it (``flow/ludhiana_rxa/cts.tcl``).
The partition is L11's. The top's stages from the clock tree on were run
again:

.. code-block:: text

   ludhiana_rxa final: setup at SS: worst slack 16.9 ps, hold at FF: worst slack 5.2 ps
   ludhiana_rxa final: hold at shift_FF: worst slack 5.2 ps
   hold_cells: PASS 660 hold cells counted

Sign-off (``--only slack,clocks,electrical``) read setup +16.0 ps and hold
+5.4 ps. The worst setup paths of L11 and L12 were not compared. The project's scripts on
L12 passed: the top's equivalence proof, gated share (99.18%), scan shift
of every chain, hand-off and port timing with both timers, flat timing
(func setup +15.2 ps at SS, hold +3.1 ps at SS and +7.0 ps at FF; shift
hold +5.2 and +7.1 ps) and the clock figures (block-wide core_clk skew
94.5 ps at SS). The port registers stand at most 29.6 ps from the mean of
all core_clk sinks at SS, inside the plan's 30 ps goal.

The hold cells meet the goal of 1,000, but two classes stay above their
1.4 counts: the output ports (51 against 40) and the rest (143 against
140). The output class is the eight receive chains' scan outputs, which
the routing stage gave six or seven SLVT buffers each. The ECO stage then
read their hold at 14.3 to 22.1 ps, above its 8 ps margin, and the trim
only turns buffers back to LVT to gain hold, so it left them. Removing the
surplus buffers was not tried.

L12 is the layout of revision 3.0. Its pictures are
``runs/rxa_lane_place.png`` and ``runs/rxa_lane_routed.png`` (the
partition, as in L11), ``runs/ludhiana_rxa_place.png`` and
``runs/ludhiana_rxa_routed.png``, and the trunk picture at the head of the
README (``make top-picture``).

Not run on L11 and L12 before the recorded sign-off: the whole sign-off
command, whose benches needed the tests of the mends first.
