H1 to H4: hold cells at the top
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

H4: cb inputs and memory write data at their cause
--------------------------------------------------

Counting
~~~~~~~~

``make hold-cells`` counts the hold cells of a routed top by the class of
the ends that they feed (``scripts/hold_cells.py``). Hold cells are those
that the place-and-route tool's hold repair names ``hold<n>`` and those of
the ECO's hold stage (``eco_hold_<n>``). Each is traced forward through
buffers and other hold cells to the first other cell, and a cell whose ends
fall in more than one class counts in the rest. ``HOLD_DEF`` names another
layout, and ``HOLD_ECO_CELLS`` the cell lists of its ECO. ``make
hold-cells-selftest`` gives the classes of a small case in ``tests/cases``
and fails on a missing layout and on a hold cell that is no buffer.

On 1.2's routed top the count gives H3's figures class for class (1,490).
On 1.4's changed top it gives 1,533, not the 1,501 of the plan. The ECO's
placement stage repairs hold on its new nets with the flow's own repair,
whose 32 cells (``hold20311`` to ``hold20342``) carry the flow's names and
feed the new registers. With the ECO's cell list they count as the ECO's,
which then holds 43 cells: 11 of the hold stage and 32 of the placement.

Cause
~~~~~

The baseline is the top built from ``rtl/`` with 1.4's flow and no change
to hold: 1,676 hold cells, 756 of them on the ``cb`` inputs and 483 on the
memory write data.

The ``cb`` inputs' 0 ns minimum budget counts from the reference register's
early arrival, while the input register captures at its late arrival, after
the 8 ps hold uncertainty and its hold time. Only an input buffer lies
between pin and register, so every bit missed hold at FF. On H4's layout,
whose input registers stood 13 to 17 ps ahead of the mean at FF at the tree
stage, sign-off still reads this gap on ``u_port0.input_data[130]``:

.. code-block:: text

     221.5  u_port0.transcode_data[2]/CLK, reference register, early at FF
     247.8  u_port0.input_data[130]/CLK, late at FF
     260.1  required, with 8.0 ps uncertainty and 4.2 ps hold time
     267.7  arrival through three repeaters (+7.6 ps)

Port 0's input paths set the setup at SS: placement had left 30 of port 0's
input registers up to 200 um east of their pins, beside the transcode logic,
behind chains of up to eight repeaters.

A memory holds its inputs 50 ps past its clock. Its clock buffer hung in
front of the nearest register's leaf, and the memory was clocked about
12 ps after its write registers (``band_data``) at FF (441 against 416 ps
at SS, 285 against 274 ps at FF), so that each write data bit needed a hold
cell.

Fix
~~~

The tree stage (``flow/ludhiana_rxa/cts.tcl``) now does the following:

* It moves each ``cb`` input register that stands more than 40 um from the
  buffer at its pin beside that buffer, and removes the repeaters between
  them (30 registers, 125 repeaters).
* It gives the input registers and the write registers of each port a tree
  of their own behind one tap buffer. The tap takes the latest stage of the
  memory leg from which its tree still arrives ahead of its window, and
  pads then bring the tree into the window. The input registers must stay
  within 30 ps of the mean at SS and FF, 5.45 ps inside the port register
  limit. The write registers, which are not port registers, are brought to
  within 15 ps ahead of the mean at FF. RVT pads slow down about 2.3 times from FF to SS
  and SLVT pads about 1.5 times, so RVT pads take most of an advance off and
  SLVT pads close the rest.
* Before the input taps are kept, their fan-out is timed for hold at FF,
  and a pad more would go in while a functional path from them missed the
  5 ps margin. None did. Seven scan hops to other registers missed it and
  are left to hold repair.
* Each memory's two clock buffers climb the memory leg's tree from the
  net in front of the nearest register's leaf, one net at a time up to the
  leg's end, until every input of the memory holds at FF with 15 ps, unless
  setup at SS would fall under 50 ps.

The routing stage leaves the tapped trees out of the leg matching and adds
SLVT pads to an input tap whose earliest register stands more than 30 ps
ahead of the mean on the global routes (none was needed).

.. code-block:: text

   cts: 30 cb input registers moved to their pins, 125 repeaters removed
   cts: port0_input taps port0_sram_stage3_14490, 0.4 ps ahead of its window at SS
   cts: port1_input taps port1_sram_stage4_14499, 6.4 ps ahead of its window at SS
   cts: u_port0.u_deskew.u_sram3.u_mem clocked from port0_sram_stage4_14291, 3 nets up, hold at FF 29.2 ps (was -52.3), setup at SS 105.4 ps
   cts: u_port0.u_deskew.u_sram0.u_mem clocked from clknet_0_port0_sram_stage4_14291, 2 nets up, hold at FF -24.2 ps (was -62.4), setup at SS 97.9 ps
   cts: port 0 write registers -10.1 ps from the mean at FF, 2 pads, setup 266.8 ps at SS, hold 9.8 ps at FF
   route: leg port0_input, earliest of 259 registers 14.8 ps ahead of the mean at SS and 13.8 at FF, +0 pads
   route: leg port1_input, earliest of 259 registers 8.8 ps ahead of the mean at SS and 12.3 at FF, +0 pads

Results
~~~~~~~

Both layouts were built with ``make top top-cts top-route top-eco``, and
each count comes from ``make hold-cells`` on the routed top.

.. list-table::
   :header-rows: 1

   * - Hold cells by the ends they feed
     - 1.4
     - Baseline
     - H4
   * - ``u_port<p>.input_data`` (from ``cb<p>``)
     - 612
     - 756
     - 485
   * - memory write data (``u_sram*.u_mem/wdata_in``)
     - 474
     - 483
     - 22
   * - ``u_port<p>.u_deskew.band_data``
     - 84
     - 80
     - 9
   * - ``u_port<p>.transit_data``
     - 107
     - 146
     - 159
   * - output ports ``mac*``, ``cw*``, ``scan_out``, ``ring_out*``
     - 40
     - 35
     - 32
   * - ``u_port<p>.mac_data``
     - 33
     - 17
     - 16
   * - the ECO's
     - 43
     - 0
     - 0
   * - the rest
     - 140
     - 159
     - 206
   * - all
     - 1,533
     - 1,676
     - 929

Sign-off figures come from ``signoff run signoff/ludhiana_rxa.toml --only
timing`` on each routed top, each in its own output folder. Both passed
every item of parasitics, electrical, slack, corners, clocks, constrained,
exceptions and sdc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - H4
   * - Sign-off setup at SS, worst (ps)
     - +10.5
     - +20.5
   * - Sign-off setup at SS into the ``cb`` input registers, port 0 / 1 (ps)
     - +77.4 / +99.7
     - +96.8 / +85.8
   * - Sign-off hold at FF, both modes (ps)
     - +1.4
     - +5.4
   * - Port registers against the mean, SS / TT / FF (ps, limit 35.45)
     - 35.0 / 18.7 / 17.0
     - 25.7 / 14.5 / 14.6
   * - Flow setup at SS after the ECO stage (ps)
     - +11.2
     - +20.1
   * - Flow hold at FF, functional / shift (ps)
     - +5.7 / -1.9
     - +5.2 / +2.0

The goal of at most 1,000 hold cells is met, and so are the ``cb`` and
write data classes. Two classes stay above their 1.4 counts:

* ``transit_data`` (159 against 107, and 146 in the baseline): the transit
  registers take the east leg and their ``transcode_data`` registers the
  memory leg. On the global routes port 0's east leg stood 14.1 ps before
  the mean at SS and 21.0 ps after it at FF, its memory leg 6.5 and 6.8 ps
  after it, so the east leg captures 14 ps late at FF. The east leg is
  mostly wire, which does not scale between the corners, and RVT pads cannot
  match it at both. In the baseline the east leg stood 25.1 ps before the
  mean at SS and 12.7 ps after it at FF, the memory leg 2.8 ps before and
  2.2 ps after.
* The rest (206 against 140, and 159 in the baseline): 155 of them feed scan
  inputs, against 81 in the baseline. The chains are stitched by location,
  so a register of an early tree often shifts into one of the memory leg,
  whose hold the shift mode times.

The advance of the input registers came out smaller than the window allows
(10 to 17 ps at SS and FF), because the taps are chosen before the other
legs are padded, and padding can only take an advance off. 410 of the 518
input bits were still short at FF before hold repair. The memory
``u_port0.u_deskew.u_sram0`` could not climb to its leg's end without setup
at SS under 50 ps and kept -24.2 ps of hold at FF, which its 22 write data
cells mend.

Two other forms were built through routing first. Input registers on a
leg of their own from the regional gate gave 1,021 hold cells: the two
extra double-width legs in the band moved port 0's east leg 17 ps later at
FF on the global routes, and ``transit_data`` took 184. A tap on the leg's
end alone, with the write registers on the memory leg, gave 1,040, of them
203 on ``band_data``. The flow's text was changed after H4's run only in
two variable names and comments.

Not run: the whole sign-off of the top, ``make clock-figures`` and flat
timing (both need the hand-off), the equivalence proof of the routed top,
and a rerun from a clean build folder.

H4 on the revision 2.0 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the idle search in the partitions and the spare groups at both levels
(layouts L1 and L6, whose tops differ only in the receive chains' scan
outputs), the same tree stage leaves 817 hold cells, every class at or
under its 1.4 count. Sign-off reads hold at FF +1.2 ps and setup at SS
+7.2 ps, and the port registers within 24.8 ps of the mean at SS, 16.7 ps
at TT and 16.4 ps at FF on the top's own registers (run S11 and ``make
clock-figures``).

.. list-table::
   :header-rows: 1

   * - Hold cells by the ends they feed
     - 1.4
     - H4
     - L6 (S11)
   * - ``u_port<p>.input_data`` (from ``cb<p>``)
     - 612
     - 485
     - 498
   * - memory write data (``u_sram*.u_mem/wdata_in``)
     - 474
     - 22
     - 30
   * - ``u_port<p>.u_deskew.band_data``
     - 84
     - 9
     - 0
   * - ``u_port<p>.transit_data``
     - 107
     - 159
     - 106
   * - output ports ``mac*``, ``cw*``, ``scan_out``, ``ring_out*``
     - 40
     - 32
     - 32
   * - ``u_port<p>.mac_data``
     - 33
     - 16
     - 17
   * - the ECO's
     - 43
     - 0
     - 0
   * - the rest
     - 140
     - 206
     - 134
   * - all
     - 1,533
     - 929
     - 817

The earlier memory clocks cost block-wide skew. ``make clock-figures``
reads 140.9 ps at SS over every sink, memories and partition flops
included, against the 120 ps limit, between ``u_port0.u_deskew.u_sram2``'s
write clock and the result stage of a partition's search (107.2 ps at TT,
89.4 ps at FF).

The release layout L10 keeps L6's tree and routing and adds, after routing,
a delay buffer and a strong buffer in front of each clock pin of memories 2
and 3 of port 0, which stood 104 ps ahead of the top's mean at SS
(``runs/layout_2_0.rst``). The skew then reads 102.2 ps at SS, 79.6 ps at
TT and 68.1 ps at FF, and the count by class is L6's, 817 in all: hold at
the top before the hold ECO is L6's in every scene, and the ECO adds the
same cells. Sign-off reads hold at FF +1.2 ps and setup at SS +7.2 ps again
(run S12).
