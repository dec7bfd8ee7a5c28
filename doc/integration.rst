Ludhiana-RXA integration notes
==============================

Ludhiana-RXA (``ludhiana_rxa``) is the 8-lane receive aligner of a Fibre
Channel switch, built in ASAP7 for a 1.41 GHz core clock. You take it into
the chip as one hard block of 760.320 x 97.740 um. Inside it, eight lane
partitions (``rxa_lane``) stand in a row 2.688 um above the south edge, and
a band across the north holds the top-level logic, eight 128 x 64 two-port
memories and the core clock trunk. The pins and registers are given in the
interface document and the function in the specification.

The layout described here is that of release 1.3: the routed top of
releases 1.1 and 1.2 (commit ``2a91261``, unchanged at ``5c8626e``) with the
SKEW registers added by an ECO that moved no cell and held every net that it
did not need (``runs/eco_skew.rst``). Pins, outline, placement and the
clock trunk are those of 1.2, and so are the figures below that name the
1.2 layout; those that changed are given for the changed top. The
partition's layout is that of run P4, unchanged since. Figures read from
``build/`` name their report. A report named without a folder is in
``build/ludhiana_rxa_eco/reports/``, and one under ``build/rxa_lane/``
belongs to the partition.

Deliverables
------------

``make eco-finish`` writes the block's views into
``build/ludhiana_rxa_eco/views/``, and ``make handoff`` copies them into
``build/handoff/ludhiana_rxa/``. Release 1.2's views are written by ``make
top-finish`` into ``build/ludhiana_rxa/views/``. The partition's views, from ``make
lane-finish``, are in ``build/rxa_lane/views/`` under the same names with
``rxa_lane`` in place of ``ludhiana_rxa``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ludhiana_rxa.gds``
     - Layout, with the partitions merged from their GDS. The memory cells
       are empty, because the kit's ``fakeregfile_128x64`` is a stub without
       layout, so you must merge the memory layout at chip level.
   * - ``ludhiana_rxa.lef``
     - Outline, signal pins, supply pins on M9, and an obstruction on M1 to
       M9 over the whole outline
   * - ``ludhiana_rxa_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``ludhiana_rxa.v``
     - Routed netlist of the top level, with the partitions (``u_lane0`` to
       ``u_lane7``) and the memories (``u_port<p>.u_deskew.u_sram<l>.u_mem``)
       as instances
   * - ``ludhiana_rxa.spef``
     - Parasitics of the top-level nets. Those inside a partition are in
       ``rxa_lane.spef``.
   * - ``ludhiana_rxa.sdc``
     - Functional constraints with ``scan_en`` held at 0, as read when the
       views were written

Each Liberty view is written in a session that loads its corner alone with
the partition views of the same corner, because with several corners loaded
the fast view would take the slow clock-to-output and hide hold misses. The
views are written without the driving cell on the inputs, which would
otherwise be counted into each arc from a clock pin. The 5 fF output load
stays in. The arcs from each clock pin include its insertion delay, and each
clock pin also has min and max clock tree path arcs that your clock tree tool
can read.

``ludhiana_rxa.sdc`` holds ``scan_en`` at 0, so the views have no arc on
that pin, and chip timing of the functional mode must hold it at 0 too. The
file also carries the block's derates: 5% on-chip variation on all delays
(0.95 early, 1.05 late) and the memory derate described under Memory model.
When you time the chip with the views, apply the chip's own on-chip
variation. The shift mode has no view. Its budgets are given under Scan.

The routed top-level netlist, with the partitions and memories as boxes, is
proved equal to its RTL with ``scan_en`` held at 0 (``make top-equiv``,
``equiv.rpt``, commit ``2a91261``).

Pins and budgets
----------------

All 2,307 signal pins are on the die edge. Pins on the north and south
edges are on M5, and pins on the east and west edges on M4 and M6. Positions are pin centres from ``build/ludhiana_rxa/6_final.def``,
with x counted from the west edge and y from the south edge.

Every budget counts from the mean clock arrival at the block's registers,
except that of ``rx_data<k>``, which counts from the clock edge at the pin
(see Clocks). Every minimum is 0 ps. The block is timed with each input
driven by ``BUFx4_ASAP7_75t_R`` and each output loading 5 fF.

.. list-table:: North edge (M5)
   :header-rows: 1

   * - Pins
     - Count
     - Position (um)
     - Clock
     - Budget outside (ps)
   * - ``core_clk``
     - 1
     - x = 380.2
     - clock pin
     -
   * - ``core_rst_n``, ``scan_en``
     - 2
     - x = 378.6, 363.0
     - ``core_clk``
     - input 354.5 (half the period)
   * - ``cb<p>_data``, ``cb<p>_valid``, ``cb<p>_marker``
     - 518
     - x = 228.7 to 254.0 (port 0), 535.6 to 634.2 (port 1)
     - ``core_clk``
     - input 320 of 709
   * - ``cw<p>_data``, ``cw<p>_valid``, ``cw<p>_marker``, ``cw<p>_start``,
       ``cw<p>_phase``
     - 522
     - x = 173.4 to 228.6 (port 0), 519.5 to 587.4 (port 1)
     - ``core_clk``
     - output 320
   * - ``scan_in``, ``scan_out`` 48 to 55
     - 16
     - x = 356.2 to 404.1
     - chain's clock
     - half the period
   * - ``scan_in``, ``scan_out`` 6k to 6k+5
     - 96
     - x = 7.2 to 86.8, plus 95.04 k
     - chain's clock
     - half the period

.. list-table:: South edge (M5)
   :header-rows: 1

   * - Pins
     - Count
     - Position (um)
     - Clock
     - Budget outside (ps)
   * - ``rx_clk<k>``
     - 8
     - under lane k
     - clock pin
     -
   * - ``rx_data<k>``
     - 512
     - x = 7.2 to 47.1, plus 95.04 k
     - ``rx_clk<k>``
     - input 445 of 1107, from the edge at the pin
   * - ``rx_rst_n<k>``
     - 8
     - under lane k
     - ``rx_clk<k>``
     - input 553.5 (half the period)

.. list-table:: East edge (M4 and M6)
   :header-rows: 1

   * - Pins
     - Count
     - Position (um)
     - Clock
     - Budget outside (ps)
   * - ``mac<p>_data``, ``mac<p>_prim``, ``mac<p>_valid``
     - 538
     - y = 59.1 to 96.7
     - ``core_clk``
     - output 390
   * - ``ring_out_*``
     - 42
     - y = 40.6 to 60.2
     - ``ring_clk``
     - output 2000 of 5000

.. list-table:: West edge (M4 and M6)
   :header-rows: 1

   * - Pins
     - Count
     - Position (um)
     - Clock
     - Budget outside (ps)
   * - ``ring_clk``
     - 1
     - y = 57.3 (M4)
     - clock pin
     -
   * - ``ring_rst_n``
     - 1
     - y = 50.7 (M4)
     - ``ring_clk``
     - input 2500 (half the period)
   * - ``ring_in_*``
     - 42
     - y = 22.1 to 30.0, level with lane 0's ring pins
     - ``ring_clk``
     - input 2000 of 5000

Every input except ``rx_clk<k>`` drives one buffer and nothing else. The
buffers of the receive pins stand in the four rows under the partitions, and
``rx_clk<k>`` runs straight to the clock pin of its partition. The block
routes its signals on M1 to M7 and keeps M8 and M9 for its supply mesh. The
abstract obstructs M1 to M9 over the whole outline, so route no chip wire
across the block.

The budgets of each clock count from its mean arrival at the top's own
registers and memories, with the partitions left out, as the sign-off
procedures count it. Because that mean moves with the corner, the hand-off
constraints (``build/handoff/ludhiana_rxa/sdc/``) hold one file for each
mode and corner, ``ludhiana_rxa.<mode>.<corner>.sdc``. Each port delay in
them counts from the clock edge at the clock's port, with the mean latency
of that corner added to an input delay and taken from an output delay. No
delay names a pin, so no clock gate stands in the path of a reference in
either mode, and the head of each file states the latency that it holds.
Time each corner with its own file. The receive clocks reach no top-level
register, so the ``rx_data<k>`` and ``rx_rst_n<k>`` budgets count from the
clock edge at the pin. The partition's own files
(``build/handoff/rxa_lane/sdc/``) are built the same way.

.. list-table:: Mean latency that the port delays hold, ps after the clock pin (release 1.3 layout)
   :header-rows: 1

   * - Mode
     - Clock
     - SS
     - TT
     - FF
     - Registers and memories
   * - func
     - ``core_clk``
     - 364.6
     - 276.3
     - 228.4
     - 4,661
   * - func
     - ``ring_clk``
     - 306.0
     - 247.4
     - 217.6
     - 290
   * - shift
     - ``scan_clk``
     - 361.2
     - 274.6
     - 227.8
     - 4,951

The shift files hold SE at 1 on the SE pin of every scan flop of the level
(4,939 at the top, 3,112 in the partition) rather than on ``scan_en``, and
leave ``scan_en`` free. A timer that passes no rising edge through a clock
gate whose SE pin is held at 1, as OpenSTA 3.1.0 does, would otherwise leave
every register behind the ten regional gates unclocked. With ``scan_en``
free, the gates pass the clock in every timer, and two more checks are timed
in the shift mode:

* The ``scan_en`` budget, 3,000 ps outside as for every tester input, is
  timed into the SE pins of the regional gates and the ``scan_en`` pins of
  the partitions. This is the timing of ``scan_en`` when your tester
  switches it between shift and capture. The paths from ``scan_en`` to the
  scan flops are timed in neither mode's file. The layout flow bounded them
  to 7 ns from the pin. Inside the partition ``scan_en`` reaches only the
  held SE pins, so its shift budget has no timed path there.
* The gates' ENA checks are timed as well, although SE holds every gate
  open while the chains shift. They hold with more than 400 ps of hold and
  9 ns of setup at SS. Treat them as margin rather than as a requirement.

``make handoff-ports`` reads each mode's file at SS and at FF on the routed
layout in the place-and-route tool, and in OpenSTA with the hand-off
netlist, parasitics and timing views. It fails if either timer leaves a port
with a delay untimed, and writes the two timers' worst slacks side by side.
Both timers time every budget (run HC2):

.. list-table:: Ports timed at SS and FF, the same in both timers
   :header-rows: 1

   * - Level, mode
     - Ports with a delay
     - Timed
     - At setup alone
   * - ludhiana_rxa, func
     - 2,297
     - 2,296, with ``scan_en`` held at 0
     - 10 resets, under the constraints' hold false path
   * - ludhiana_rxa, shift
     - 2,297
     - 2,297
     - 8 ``rx_rst_n<k>``, which reach only partition pins whose timing view
       has no hold check
   * - rxa_lane, func
     - 240
     - 239, with ``scan_en`` held at 0
     - 3 resets, under the constraints' hold false path
   * - rxa_lane, shift
     - 240
     - 239, with ``scan_en`` reaching only held SE pins
     - none

The worst setup and hold slack of the two timers agree within 0.6 ps at
both levels in both modes at SS and FF, except the partition's shift setup
at SS. There OpenSTA reads 1.5 ps more on a path with more than 6 ns of
slack, because it gives one driver a faster output slew on its routed load.

With your registers clocked at the block's mean arrival, an input with
320 ps outside must be stable at the pin within 320 ps of that edge and must
not change before it. An output with 390 ps outside reaches the pin within
709 - 390 = 319 ps of the edge and holds its previous value until at least
the edge. If your registers are clocked earlier or later than the mean, the
difference comes out of these budgets. The Liberty views carry the same
arcs, so chip timing with them shows the effect.

The block meets these budgets on its routed layout with 5% OCV in both
modes. The flow's final timing (``final_timing.rpt``, ``make top-finish`` on
commit ``2a91261``) times the partitions through their views:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack (ps)
   * - setup at SS, functional
     - +2.4
   * - setup at FF, functional
     - +158.6
   * - hold at FF, functional
     - +5.3
   * - hold at SS, functional
     - +6.2
   * - setup at SS, shift
     - +5680.7
   * - hold at FF, shift
     - +6.4
   * - hold at SS, shift
     - +6.2

The sign-off command, on its own extraction, reads the same layout as
follows (run S2):

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack (ps)
     - Where
   * - setup, every mode and corner
     - +5.7
     - ``u_clock.u_core_reset_sync.sync_stage[1]`` to
       ``u_port1.u_primitive_check.primitive_count[2]``, func at SS
   * - hold, every mode and corner
     - +2.0
     - ``u_port0.transcode_data[1]`` to ``u_port0.transit_data[1]``, FF
   * - output hold, shift at FF
     - +18.0
     - ``u_lane1/scan_out[4]`` to ``scan_out[10]``

Flat timing of both levels (``make flat-timing``) reads the hand-off
constraints of each mode at SS and FF, checks that each stated latency is
within 1 ps of the flat mean of the top's registers and memories (they
agree to 0.1 ps), and so times exactly what the chip is given:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - func
     - +6.0
     - +6.2
     - +5.3
   * - shift
     - +5701.6
     - +6.2
     - +6.0

The shift hold at FF is at ``scan_out[4]``, whose budget now counts from the
mean (227.0 ps) rather than from the 1.1 reference register (226.6 ps).

Clocks
------

All clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Pin
   * - ``core_clk``
     - 709 ps (1.41 GHz)
     - 21.3 ps
     - middle of the north edge
   * - ``rx_clk0`` to ``rx_clk7``
     - 1107 ps (903.1 MHz + 100 ppm)
     - 33.3 ps
     - south edge under lane k
   * - ``ring_clk``
     - 5 ns
     - 150 ps
     - west edge
   * - ``scan_clk``, shift mode only
     - 10 ns
     - 300 ps
     - every clock pin

Hold uncertainty is 8 ps on every clock.

Core clock
~~~~~~~~~~

``core_clk`` drives a root buffer and ten regional clock gates beside its
pin, one for each lane partition and one for each port's memories and
logic. An eleventh, ungated branch clocks the clock control. The trunk and
its legs are described, with their measured arrivals, in the core clock
trunk guide.

The block gates its regions itself. It needs ``core_clk`` running whenever
a lane receives, because the lane FIFOs have no full check (the
specification, section Capture and FIFO).

.. list-table:: Insertion of core_clk, rising edge (ps)
   :header-rows: 1

   * - Sinks
     - SS
     - FF
     - Source
   * - earliest top-level sink, lane 0's clock pin
     - 215.1
     - 139.8
     - ``final_latency_SS.rpt``, ``final_latency_FF.rpt``
   * - latest top-level sink, a port 1 memory at SS, a port 0 transit
       register at FF
     - 431.7
     - 261.4
     - same
   * - latest flop inside a partition
     - 422.4
     - 249.5
     - ``make trunk-report``
   * - mean over every flop and memory, partitions included
     - 367.7
     - 227.4
     - ``make clock-figures``

The limit on insertion is 646 ps at SS. Your clock tree must treat the
``core_clk`` pin as a macro clock pin with this insertion delay, and not as
a register. The chip registers that exchange ``cb``, ``cw`` and ``mac`` data
with the block must be clocked at the block's mean arrival (the latency
stated in the hand-off constraints), counted from the edge at the
``core_clk`` pin. A tree that
balances the pin itself against the chip registers leaves the block late by
that mean, which the outputs then lose from setup and the inputs from hold.

Receive and ring clocks
~~~~~~~~~~~~~~~~~~~~~~~

``rx_clk<k>`` reaches its partition's pin 4.5 to 6.2 ps after the die pin at
SS (``final_latency_SS.rpt``), and the tree inside the partition
adds 83.4 to 101.7 ps (``build/rxa_lane/reports/route_timing.rpt``, run P4).
The top level has no register on ``rx_clk<k>``, so the ``rx_data<k>`` budget
counts from the clock edge at the pin. Drive the clock and data of each lane
from its SerDes as a pair. The lanes need no balancing against each other or
against ``core_clk``, because the deskew inside the block absorbs lane skew.

``ring_clk`` reaches its sinks 218.5 to 325.2 ps after the pin at SS, with a
mean at the top-level registers of 302.3 ps at SS and 215.0 ps at FF
(``final_timing.rpt``). The ring budgets count from that mean.

Resets
------

Each reset is active low and may be asserted and released asynchronously at
the pin. Inside, every reset passes a two-stage synchronizer of plain
flip-flops (``sync_cell``) on the clock it serves, so both of its edges are
synchronous there. The table gives the cycles that the synchronizers need
before the reset takes effect and the minimum length that you must give,
which covers them with margin. The minimum lengths assume that all clocks
run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizers on the way
     - Cycles needed
     - Minimum low time
   * - ``core_rst_n``
     - two stages in the clock control, the registered lane reset, then two
       stages in each partition
     - 6 ``core_clk``
     - 16 ``core_clk`` cycles (11.4 ns)
   * - ``rx_rst_n<k>``
     - two stages on ``rx_clk<k>`` for the write side, and two stages on
       ``core_clk`` for the read side and lock machine, both in lane k
     - 3 of each clock
     - 16 ``rx_clk<k>`` cycles (17.7 ns), with ``core_clk`` running
   * - ``ring_rst_n``
     - two stages on ``ring_clk`` at the top and in each partition
     - 3 ``ring_clk``
     - 16 ``ring_clk`` cycles (80 ns)

Every regional gate is open while the core reset is active, so that the
synchronous resets behind the gates take effect. The constraints bound each
raw reset pin to one cycle of its clock, with no hold check. The bound on
``core_rst_n`` is two core cycles, because it also counts the pin's input
delay and the mean clock arrival that the delay refers to. What each reset
does is given in the specification, section Resets. The register ring drops
transactions during ``ring_rst_n`` and shortly after it, and a port drops
corrected blocks until one of its lanes leaves the hunt (the interface
document, sections Register ring and Corrected block input).

Power
-----

The block has one supply, VDD and VSS, with its supply pins on M9: 121 VDD
and 121 VSS straps, each 2 um wide, from y = 0.53 um to 97.21 um on a
6.25 um pitch for each rail. VDD straps are centred at x = 8.08 + 6.25j um
and VSS straps at x = 5.08 + 6.25j um (``ludhiana_rxa.lef``). M8
straps of the same width run east to west under them every 6 um for each
rail. The mesh feeds M7 straps over the channels and the finer grid of the
north band. Each partition has M7 straps of its own at the core grid's
10.8 um pitch, with a VSS and a VDD strap 1.07 um to either side of its
middle, and takes its supply from them through its M6 pins. The core grid's
M7 is kept off the partitions.

The drop analysis assumes flip-chip bumps on a 50 um pitch for each rail, in
two rows at y = 25 um and y = 75 um, each with a 16 um pad over three M9
straps of its rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps
     - Feed points
   * - VDD
     - x = 8.08 + 50i, i = 0 to 15
     - 32
     - 276
   * - VSS
     - x = 30.08 + 50i, i = 0 to 14
     - 30
     - 270

Each bump feeds its straps at y = 19, 25 and 31 um (or 69, 75 and 81 um), so
nine points stand for a bump. The bumps at both ends of each VDD row land on
two straps only, because the mesh has no VDD strap beyond them. Each
memory is taken at 4 mW. The static drop of 3% per rail is shared as 2.25%
for the top level and 0.75% for each partition (the specification, section
Floorplan).

.. list-table:: Static IR drop, bumps as sources
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - top
     - 1.89% (13.2 mV at ``u_port0.u_deskew.u_sram1``)
     - 1.67%
     - 2.25%
     - S2, sign-off
   * - partition
     - 0.71%
     -
     - 0.75%
     - P4, sign-off

The worst VDD drop at the top sits at a memory of port 0 that stands between
bumps and draws its current across M8. It leaves 0.36% of the supply as
margin. The block drew 221.1 mW in the same sign-off run, 26.8 mW of it in
the top's standard cells. The two levels were analysed apart, so the
partition's drop comes on top of the top's figure. If the chip's bumps stand
elsewhere, or the chip grid adds drop ahead of the M9 pins, the analysis must
be run again with the chip's bump plan.

Memory model
------------

The memory (``fakeregfile_128x64``) has a typical-only Liberty model, which
every corner reads. Its delays in the SS and FF analyses, and in the SS and
FF views, are therefore estimates. The constraints derate its cell delays
by 10% (0.90 early, 1.10 late) on top of the 5% OCV to cover them. The
latest clock sink of the block is a memory clock pin, so an error in that
estimate moves both the insertion and the block-wide skew. Time the memory
with your own SS and FF models once you have them.

Scan
----

The block has 56 scan chains, with ports ``scan_in[55:0]`` and
``scan_out[55:0]`` and one shift enable, ``scan_en``. Each chain holds the
registers of one clock, and the chains are stitched by placement, each from
the flop nearest its ``scan_in`` pin to the one nearest its ``scan_out``
pin.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Flip-flops in each chain
     - Report
   * - 6k to 6k+3
     - lane k, ``core_clk``
     - 599, 599, 599, 598
     - ``build/rxa_lane/reports/scan_chains.rpt`` (run P4)
   * - 6k+4
     - lane k, ``rx_clk<k>``
     - 585
     - same
   * - 6k+5
     - lane k, ``ring_clk``
     - 132
     - same
   * - 48 to 54
     - top level, ``core_clk``
     - 641 or 642
     - ``scan_chains.rpt``
   * - 55
     - top level, ``ring_clk``
     - 260
     - same

The longest chain has 642 flip-flops, so one load takes 642 shift cycles,
6.42 us at 100 MHz. Both reports list the cells of each chain in shift
order.

In the shift mode ``scan_en`` is 1, one scan clock of 10 ns is created on
every clock pin, and every regional gate is held open through its test
enable. Drive all ten clock pins from one scan clock source. Every input and
output has 3 ns outside on each side, counted from the mean arrival of the
scan clock. Hold from registers into the D inputs of scan flops is not
checked in this mode, because with ``scan_en`` at 1 every scan flop takes
SI. In functional operation ``scan_en`` must be 0. Change it only between
shift sequences, because the functional constraints hold it at 0 and the
shift constraints hold the scan flops' SE pins at 1, so its paths to the
scan flops are timed in neither mode.

The kit's scan flip-flop (SDFH) has only an inverted output, so a chain
inverts at every stage. Your pattern tool must take the polarity of each bit
from the netlists of the block and the partition.

The eight receive-chain outputs ``scan_out[6k+4]`` are launched from the
partition's ``rx_clk`` pin, a few ps after the scan clock edge, while the
output budget counts from the mean scan clock arrival at the top's
registers, most of them about 230 ps into the core trunk. Each of these
outputs therefore passes through SLVT hold buffers at the top. Shift hold at
these outputs is +18.0 ps at FF in sign-off (run S2), so the 0 ps minimum
of the budget holds for them as for every other output. In run R3, before
the buffers, the same outputs missed hold by 4.8 ps in sign-off.

What was not checked
--------------------

* The memory's SS and FF timing beyond the 10% derate, and its layout.
* Flat IR analysis of the partitions and the top together, and dynamic drop.
* Crosstalk, electromigration and metal fill.
