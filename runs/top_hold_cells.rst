H1 to H3: hold cells at the top
===============================

The routed top of release 1.0 (run S1) held 7,891 hold-repair cells
(``hold*``) among its 35,888 standard cells: 3,736 from the tree stage,
3,659 from the routing stage and 496 from the ECO. Traced forward through
buffers to the first other cell, they fed these ends:

.. list-table::
   :header-rows: 1

   * - Ends fed
     - S1
     - H2
     - H3
   * - ``u_port<p>.input_data`` (from ``cb<p>``)
     - 1,929
     - 578
     - 612
   * - memory write data (``u_sram*.u_mem/wdata_in``)
     - 1,787
     - 732
     - 474
   * - ``u_port<p>.u_deskew.band_data``
     - 883
     - 89
     - 84
   * - ``u_port<p>.transit_data``
     - 635
     - 116
     - 107
   * - output ports ``mac*``, ``cw*``, ``scan_out``, ``ring_out*``
     - 797
     - 58
     - 40
   * - ``u_port<p>.mac_data``
     - 226
     - 33
     - 33
   * - all
     - 7,891
     - 2,285
     - 1,490

Padding of ends that met hold
-----------------------------

Read on S1's routed layout at FF, every group had hold slack to spare:
+39.5 ps at ``input_data``, +64.9 ps at ``band_data``, +22.4 ps at
``transit_data`` and +85.0 ps at ``mac_data``. The routing stage was run
again from S1's tree on its own, with a probe before and after its hold
repair. Before it, only 330 ends lay under the 10 ps margin, 239 of them the
``cw`` outputs and none a ``band_data`` register, yet the repair added
3,472 cells, 714 of them in front of ``band_data``.
``u_port0.u_deskew.band_data[72]`` had +43.9 ps of hold slack at FF and got
two BUFx4 (+57.6 ps after). The place-and-route tool's hold repair also pads
ends that meet the margin. Its option to repair only the ends that miss
(``HOLD_REPAIR_OPTIONS`` in the tool settings) and the kit's HB delay cells
were tried on the same stage:

.. list-table::
   :header-rows: 1

   * - Routing-stage hold repair on S1's tree
     - Cells added
     - Ends left under 0 ps
   * - as in S1 (margin 10 ps)
     - 3,472
     - 8 receive-chain scan outputs
   * - margin -0.1 ps
     - 1,199
     - the same 8
   * - only ends that miss, margin 10 ps
     - 842
     - the same 8
   * - HB cells freed, margin 10 ps
     - 2,793
     - the same 8
   * - only ends that miss, HB cells freed
     - 533
     - the same 8

The don't-use list bars the HB cells with every other xp cell. They are now
freed for hold repair alone, in RVT, and kept out of synthesis and every
other repair.

Run H1 used both in all three hold repairs (tree stage at 5 ps, routing
stage at 10 ps, ECO at 5 ps): 2,451 hold cells. Its flow read the receive
chains' scan outputs at -22.2 ps of shift hold at FF. Their paths had HB
cells, which the scan-output step could not turn into SLVT buffers, and
which are 2.6 to 3 times slower at SS, so the step found no setup left to
add buffers. H2 turns HB cells on those eight paths into SLVT buffers as
well: the flow then read +5.4 ps there, with 20 to 24 ps of setup.

Memory write data
-----------------

On H2 at FF, ``band_data[138]`` of port 0 launched at 205.1 ps and its
memory (``u_sram2``) was clocked at 266.5 ps: the memory's clock buffer hung
on the nearest register's leaf net, behind the leaf buffer, and added
26 ps of its own. With the memory's hold time of 50 ps, two HB cells stood
on each write data bit. H3 hangs the memory's clock buffer on the net in
front of that leaf buffer, one level up the tree, which takes 474 cells
instead of 732.

Static drop
-----------

In run S1 the worst VDD drop, 2.18% of the 2.25% limit, lay at
``u_port0.u_deskew.u_sram1``, a memory midway between two bump columns
(x = 165 and 201 um), whose current crosses M8 to the nearest bumps. The
final grid, which the routing stage builds again, now places its 2 um M8
straps 1 um apart, the kit's spacing for wide straps, every 6 um instead
of 7.2. M8 carries no signals, so no track is lost, the bumps keep their
50 um pitch, and the placement's grid is unchanged. The worst VDD point is
the same memory, at 1.902% (13.31 mV), which leaves 0.35% of margin; VSS
reads 1.70% at ``u_port0.u_deskew.u_sram3`` (whole runs S2 and S3, equal
to the last digit). The partial run ``--only ir`` on H3's layout had read
1.89% and 1.67%: the per-cell power in its drop script summed to 120.2 mW
against 221.1 mW in the whole runs' scripts, with the same activity run.
The 100.9 mW between them is the partitions' power, which the top takes
from the partition's own run, as the first recorded top run of S2 also
showed (``release.rst``). Only whole runs, made after the partition's,
give the drop.

What remains
------------

* ``input_data``: the ``cb`` inputs have a minimum budget of 0 ns against
  the reference register's arrival, whose 5% derate spread is 38 ps at SS
  and 23 ps at FF, and the 8 ps hold uncertainty and the flop's hold time
  come on top. Port 0's input paths are also the worst setup paths at SS
  (+5.7 ps at sign-off), because their pins stand up to 200 um from the
  registers, so hold cells there cost setup.
* ``transit_data``: the worst hold path at sign-off (+2.0 ps at FF) goes
  from ``transcode_data`` on port 0's memory leg (clock at 219.3 ps) to
  ``transit_data`` on its east leg (270.2 ps). The legs are matched on the
  mean of their registers, not ordered along the data flow. Moving the
  transit registers onto the memory leg was not tried.
* Clocking the ``cb`` input registers early within the port register limit
  was not tried.

What each change cost in setup: H1's HB cells on the receive chains' scan
outputs took the flow's SS setup from +13.8 to +1.1 ps there; H2 won it
back to +7.8 ps by turning them into SLVT buffers; H3's memory clocks moved
the worst setup path to port 0's ``cb`` inputs, +2.4 ps in the flow and
+5.7 ps at sign-off, where 1.0 read +14.5 ps.

Results
-------

Each run rebuilt the top with ``make top top-finish``. Sign-off figures of
H3 come from ``signoff run --only parasitics,slack,clocks`` and
``--only ir``, each with its own output folder, and equal those of the
whole recorded run S2 on the same layout. Power is sign-off's at TT, less
its models of the memories and partitions (194.3 mW in both runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - H1
     - H2
     - H3
   * - Hold cells
     - 7,891
     - 2,451
     - 2,285
     - 1,490
   * - Standard cells
     - 35,888
     -
     - 30,448
     - 29,661
   * - Standard-cell area (um2)
     - 4,692.1
     -
     - 4,050.3
     - 3,982.3
   * - SLVT share
     - 14.0%
     -
     - 8.7%
     - 9.0%
   * - Flow setup at SS after the ECO (ps)
     - +13.8
     - +1.1
     - +7.8
     - +2.4
   * - Flow hold, both modes (ps)
     - +7.1
     - -22.2
     - +5.3
     - +5.3
   * - Sign-off setup at SS (ps)
     - +14.5
     -
     -
     - +5.7
   * - Sign-off hold, both modes (ps)
     - +9.9
     -
     -
     - +2.0
   * - Standard-cell power at TT (mW)
     - 30.5
     -
     -
     - 26.8
   * - Port registers against the mean, SS / TT / FF (ps, sign-off)
     - 25.4 / 23.8 / 24.9
     -
     -
     - 17.4 / 17.4 / 20.4
   * - Static drop, VDD / VSS
     - 2.18% / 1.77%
     -
     -
     - 1.902% / 1.70% (S2)
