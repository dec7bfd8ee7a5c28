Ludhiana-RXA integration notes
==============================

Ludhiana-RXA (``ludhiana_rxa``) is the 8-lane receive aligner of a Fibre
Channel switch, built in ASAP7 for a 1.41 GHz core clock. You take it into
the chip as one hard block of 760.320 x 97.740 um. Inside it, eight lane
partitions (``rxa_lane``) stand in a row 2.688 um above the south edge, and
a band across the north holds the top-level logic, eight 128 x 64 two-port
memories, the core clock trunk and spare cells. The pins and registers are
given in the interface document and the function in the specification.

Both levels are laid out from the RTL at fixed outlines, the partition at
83.808 x 46.980 um and the top at 760.320 x 97.740 um. The partition's
marker search is idle outside the hunt behind three clock gates of its own,
both levels carry spare cells, and the top clocks its ``cb`` input
registers and memory write registers on early trees of their own.

The layout figures in these notes are those of runs L13 (partition) and
L14 (top), both laid out from the present RTL. The partition has a setup
repair (209 cells of register paths swapped to their SLVT twins, no cell
moved, no wire changed), and at the top the clock pins of memories 1 to 3
of port 0 are driven through buffers placed next to them.

Figures read from ``build/`` name their report and the run that made it. A
report named without a folder is in ``build/ludhiana_rxa/reports/``, and
one under ``build/rxa_lane/`` belongs to the partition. Sign-off figures
(slack, power and static drop) are those of the recorded sign-off run S18
on the layouts of runs L13 and L14. A figure that was not measured on those
layouts names the earlier run that made it.

Deliverables
------------

``make top-finish`` writes the block's views into
``build/ludhiana_rxa/views/``. The partition's views, from ``make
lane-finish``, are in ``build/rxa_lane/views/`` under the same names with
``rxa_lane`` in place of ``ludhiana_rxa``. ``make handoff`` copies both into
``build/handoff/<level>/``, one folder for each kind of file, adds the
constraints of each mode and corner (see Pins and budgets) and writes a
``MANIFEST`` that names the build stage behind each file.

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
       as instances. The hand-off copy also holds the ``rxa_lane`` module
       ahead of the top's, so that it links as one file.
   * - ``ludhiana_rxa.spef``
     - Parasitics of the top-level nets. Those inside a partition are in
       ``rxa_lane.spef``, which the hand-off holds beside it and which you
       read once for each copy.
   * - ``ludhiana_rxa.sdc``
     - Functional constraints with ``scan_en`` held at 0, as read when the
       views were written (``sdc/ludhiana_rxa.views.sdc`` in the hand-off)

Each Liberty view is written in a run of the place-and-route tool that
loads its corner alone with the partition views of the same corner, because
with several corners loaded the fast view would take the slow
clock-to-output and hide hold misses. The views are written without the
driving cell on the inputs, which would otherwise be counted into each arc
from a clock pin. The 5 fF output load stays in. The arcs from each clock
pin include its insertion delay, and each clock pin also has min and max
clock tree path arcs that your clock tree tool can read.

``ludhiana_rxa.sdc`` holds ``scan_en`` at 0, so the views have no arc on
that pin, and chip timing of the functional mode must hold it at 0 too. The
file also carries the block's derates: 5% on-chip variation on all delays
(0.95 early, 1.05 late) and the memory derate described under Memory model.
When you time the chip with the views, apply the chip's own on-chip
variation. The shift mode has no view. Its budgets are given under Scan.

The routed top-level netlist, with the partitions and memories as boxes, is
proved equal to its RTL with ``scan_en`` held at 0 (``make top-equiv``,
``equiv.rpt``, on the layout of run L14).

Pins and budgets
----------------

All 2,307 signal pins are on the die edge. Pins on the north and south
edges are on M5, and pins on the east and west edges on M4 and M6.
Positions are pin centres from ``build/ludhiana_rxa/6_final.def`` (run L14),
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
     - x = 229.3 to 254.0 (port 0), 609.4 to 634.2 (port 1)
     - ``core_clk``
     - input 320 of 709
   * - ``cw<p>_data``, ``cw<p>_valid``, ``cw<p>_marker``, ``cw<p>_start``,
       ``cw<p>_phase``
     - 522
     - x = 174.2 to 229.2 (port 0), 543.5 to 609.3 (port 1)
     - ``core_clk``
     - output 320
   * - ``scan_in``, ``scan_out`` 48 to 55
     - 16
     - x = 356.2 to 404.1
     - chain's clock
     - half the period
   * - ``scan_in``, ``scan_out`` 6k to 6k+5
     - 96
     - x = 7.2 to 86.9, plus 95.04 k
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
     - x = 47.1, plus 95.04 k
     - clock pin
     -
   * - ``rx_data<k>``
     - 512
     - x = 7.6 to 27.9, plus 95.04 k
     - ``rx_clk<k>``
     - input 445 of 1107, from the edge at the pin
   * - ``rx_rst_n<k>``
     - 8
     - x = 10.1, plus 95.04 k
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
     - y = 58.6 to 96.7
     - ``core_clk``
     - output 390
   * - ``ring_out_*``
     - 42
     - y = 37.1 to 61.7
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

.. list-table:: Mean latency that the port delays hold, ps after the clock pin (run L14)
   :header-rows: 1

   * - Mode
     - Clock
     - SS
     - TT
     - FF
     - Registers and memories
   * - func
     - ``core_clk``
     - 346.8
     - 264.0
     - 219.8
     - 4,754
   * - func
     - ``ring_clk``
     - 292.9
     - 235.8
     - 206.6
     - 287
   * - shift
     - ``scan_clk``
     - 343.7
     - 262.4
     - 219.0
     - 5,041

The shift files hold SE at 1 on the SE pin of every scan flop of the level
(5,021 at the top, 3,185 in the partition, spare flip-flops included)
rather than on ``scan_en``, and leave ``scan_en`` free. A timer that passes
no rising edge through a clock gate whose SE pin is held at 1, as OpenSTA
3.1.0 does, would otherwise leave every register behind the ten regional
gates and the marker search's gates unclocked. With ``scan_en`` free, the
gates pass the clock in every timer, and two more checks are timed in the
shift mode:

* The ``scan_en`` budget, 3,000 ps outside as for every tester input, is
  timed into the SE pins of the regional gates and the ``scan_en`` pins of
  the partitions. This is the timing of ``scan_en`` when your tester
  switches it between shift and capture. The paths from ``scan_en`` to the
  scan flops are timed in neither mode's file. The layout flow bounded them
  to 7 ns from the pin. Inside the partition ``scan_en`` also reaches the SE
  pins of the marker search's three clock gates, and its shift budget is
  timed there too.
* The gates' ENA checks are timed as well, although SE holds every gate
  open while the chains shift. In run L14 the regional gates hold with at
  least 384.1 ps at SS and 221.9 ps at FF, the search's gates with at least
  140.7 ps at SS and 67.5 ps at FF, and every gate has more than 9 ns of
  setup at SS (``flat_shift_SS.rpt``, ``flat_shift_FF.rpt``). Treat them as
  margin rather than as a requirement.

``make handoff-ports`` reads each mode's file at SS and at FF on the routed
layout in the place-and-route tool, and in OpenSTA with the hand-off
netlist, parasitics and timing views. It fails if either timer leaves a port
with a delay untimed, and writes the two timers' worst slacks side by side
(``build/handoff/reports/timers.rpt``). Both timers time every budget
(runs L13 and L14):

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
     - 240, with ``scan_en`` timed into the search's clock gates
     - none

The worst setup and hold slacks of the two timers agree within 0.11 ps at
the top and within 0.39 ps in the partition, in both modes at SS and FF.

With your registers clocked at the block's mean arrival, an input with
320 ps outside must be stable at the pin within 320 ps of that edge and must
not change before it. An output with 390 ps outside reaches the pin within
709 - 390 = 319 ps of the edge and holds its previous value until at least
the edge. If your registers are clocked earlier or later than the mean, the
difference comes out of these budgets. The Liberty views carry the same
arcs, so chip timing with them shows the effect.

The block meets these budgets on its routed layout with 5% OCV in both
modes. The flow's final timing (``final_timing.rpt``, ``make top-finish`` in
run L14) times the partitions through their views:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack (ps)
   * - setup at SS, functional
     - +15.9
   * - setup at FF, functional
     - +166.1
   * - hold at FF, functional
     - +5.4
   * - hold at SS, functional
     - +5.8
   * - setup at SS, shift
     - +5649.3
   * - hold at FF, shift
     - +5.4
   * - hold at SS, shift
     - +5.8

The sign-off command, on its own extraction, read the top of run L14 as
follows (recorded run S18):

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack (ps)
     - Where
   * - setup, every mode and corner
     - +16.8
     - func at SS
   * - hold, func, every corner
     - +5.0
     - FF
   * - hold, shift, every corner
     - +5.0
     - FF

Flat timing of both levels (``make flat-timing``) reads the hand-off
constraints of each mode at SS and FF, checks that each stated latency is
within 1 ps of the flat mean of the top's registers and memories, and so
times exactly what the chip is given. It also times the enable of every one
of the 34 clock gates. In run L14 the stated latencies equal the flat means
to the 0.1 ps that the reports show, and the worst slacks are these:

.. list-table:: Flat timing, run L14 (``flat_*.rpt``)
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - func
     - +16.0
     - +5.8
     - +6.8
   * - shift
     - +5489.9
     - +5.8
     - +6.8

The five worst func setup paths at SS all end at receive-chain scan
outputs (see Scan), the worst from ``u_lane2/u_capture_fifo.capture_word[44]``
to ``scan_out[16]``, and no register path inside a partition is among them.
In its own timing the partition keeps 26.3 ps of setup on its register paths
at SS (``eco_setup_SS.rpt`` and ``eco_timing.rpt`` in
``build/rxa_lane/reports/``, run L13). The worst hold in both modes is at the
scan input of a port 1 write register, ``u_port1.u_deskew.band_data[237]``
at SS and ``u_port1.u_deskew.band_data[243]`` at FF.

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

The block gates its regions itself, but ``core_clk`` must run as the
interface document requires (section Clocks and resets). Of the block's
24,538 ``core_clk`` flip-flops, partitions included, 24,330 (99.15%) stand
behind a regional gate (``gated_share.rpt``, run L14).

.. list-table:: Insertion of core_clk, rising edge (ps)
   :header-rows: 1

   * - Sinks
     - SS
     - FF
     - Source
   * - earliest top-level sink, lane 0's clock pin at SS, lane 4's at FF
     - 200.3
     - 131.7
     - ``final_latency_SS.rpt``, ``final_latency_FF.rpt``, run L14
   * - latest top-level sink, a port 1 MAC output register
       (``u_port1.mac_data[7]`` at SS, ``u_port1.mac_data[228]`` at FF)
     - 392.3
     - 249.0
     - same
   * - latest flop inside a partition, from its timing view (lane 3 at SS,
       lane 1 at FF)
     - 389.1
     - 240.0
     - ``trunk_SS.rpt``, ``trunk_FF.rpt``, run L14
   * - mean over every flop and memory, partitions included
     - 348.6
     - 219.4
     - ``clock_figures_SS.rpt``, ``clock_figures_FF.rpt``, run L14

The limit on insertion is 646 ps at SS. Your clock tree must treat the
``core_clk`` pin as a macro clock pin with this insertion delay, and not as
a register. The chip registers that exchange ``cb``, ``cw`` and ``mac`` data
with the block must be clocked at the block's mean arrival (the latency
stated in the hand-off constraints), counted from the edge at the
``core_clk`` pin. A tree that
balances the pin itself against the chip registers leaves the block late by
that mean, which the outputs then lose from setup and the inputs from hold.

Early trees of the input and write registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each port the ``cb`` input registers (``u_port<p>.input_data``, 259 of
them) and the memory write registers (``u_port<p>.u_deskew.band_data``,
256) hang on trees of their own, each behind one tap buffer on the port's
memory leg, so that they are clocked ahead of the rest of the port. The
input registers are kept within 30 ps of the mean arrival at SS and FF,
inside the 35.45 ps port register limit, and the write registers within
15 ps ahead of the mean at FF. An input register that would stand more than
40 um from the buffer at its pin is placed beside that buffer. Each memory's
clock buffers hang higher up the memory leg, until the memory's inputs hold
at FF with 15 ps or its setup at SS would fall under 50 ps. After
routing, a memory whose clock pins stand more than 80 ps ahead of the top's
mean at SS gets a strong buffer on each clock pin, next to the memory, and
then delay buffers in front of it until the memory is within that limit
(``memory_clocks.rpt``). In run L14 memory 3 of port 0 stood 122.7 ps
ahead and took two delay buffers on each pin as well, and memories 1 and 2
of port 0 stood 80.7 and 81.3 ps ahead and took the strong buffers alone.
Memory 0 of port 0 (49.6 ps) and the four memories of port 1 (32.4 to
36.2 ps) were within the limit and took none. Routed again, memories 1 to 3
of port 0 stand 65.9, 66.5 and 60.3 ps ahead, and the block-wide core_clk
skew at SS is 84.9 ps over every sink, within the 120 ps limit
(``clock_figures_SS.rpt``). The input and write data thus need fewer hold
cells. Run L14 has 458 hold cells on the ``cb`` inputs and 6 on the memory
write data (``hold_cells.rpt``), where run H4 took 485 and 22 (the run
record H1 to H4, section H4).

In run L14 the earliest input register stands 4.6 ps ahead of the mean at SS
and 5.6 ps at FF in port 0, and 2.8 ps and 9.8 ps in port 1
(``build/ludhiana_rxa/logs/6_route.log``). Your ``cb`` budgets do not
change, because they count from the mean. The advance is taken inside the
block, where it leaves the input registers more hold and less setup.

Marker search clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Inside each partition the marker search has three clock gates, one for each
stage of its pipeline (the specification, section Marker search). They sit
on the lane's core clock behind the lane's regional gate ``u_cg_lane<k>``,
so each register of the search is clocked through two gates, the regional
gate at the top and its stage gate in the partition. About three quarters
of the partition's ``core_clk`` flip-flops stand behind them (1,804 of
2,474 in ``build/rxa_lane/reports/gated_share.rpt``, written at the
partition's placement, run L13).

.. list-table:: Gates in ``u_lane<k>/u_marker_search``, worst enable slack over the eight copies (ps, run L14)
   :header-rows: 1

   * - Gate
     - Clocks
     - Opens for
     - Setup at SS
     - Hold at FF
   * - ``u_counted_gate.u_icg``
     - the first stage's error counts and lane field checks
     - a valid window that enters with the search enable
     - +152.8
     - +140.7
   * - ``u_matched_gate.u_icg``
     - the second stage's matches
     - a searched window reaching the stage
     - +221.5
     - +124.8
   * - ``u_result_gate.u_icg``
     - the third stage's results (found, offset, lane number and the match
       at the held offset)
     - a searched window reaching the stage
     - +326.8
     - +67.5

The search enable comes from the lock machine. It is 1 on every window
while the lane hunts, and in confirm and lock only from the marker window
until its judgement. Each gate is also open while the lane's core or
receive reset holds its datapath in reset, and in scan shift through
``scan_en`` on its test enable. The partition's timing views carry the
gates inside their arcs. If you time the block flat with the hand-off
netlist, your timer sees them as clock gating checks, and you must time
their enables as flat timing does (``flat_*.rpt``, section Clock gate
enables). The slacks above are the same in all eight copies, to 0.1 ps.

Receive and ring clocks
~~~~~~~~~~~~~~~~~~~~~~~

``rx_clk<k>`` reaches its partition's pin 5.0 to 6.7 ps after the die pin at
SS (``final_latency_SS.rpt``, run L14), and the tree inside the partition
adds 85.5 to 105.7 ps (``build/rxa_lane/reports/route_timing.rpt``,
run L13). The top level has no register on ``rx_clk<k>``, so the
``rx_data<k>`` budget counts from the clock edge at the pin. Drive the clock
and data of each lane from its SerDes as a pair. The lanes need no balancing
against each other or against ``core_clk``, because the deskew inside the
block absorbs lane skew.

``ring_clk`` reaches its sinks 213.9 to 316.8 ps after the pin at SS, with a
mean at the top-level registers of 292.9 ps at SS and 206.6 ps at FF
(``final_timing.rpt``, run L14). The ring budgets count from that mean.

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
     - two stages on ``ring_clk`` at the top and in each partition, then two
       stages on ``core_clk`` in the clock control for the port gates
     - 3 ``ring_clk``
     - 16 ``ring_clk`` cycles (80 ns)

Every regional gate is open while the core reset is active, and every
search gate while its lane's datapath reset is, so that the synchronous
resets behind the gates take effect. The constraints bound each raw reset
pin to one cycle of its clock, with no hold check. The bound on
``core_rst_n`` is two core cycles, because it also counts the pin's input
delay and the mean clock arrival that the delay refers to. What each reset
does is given in the specification, section Resets, and what the register
ring and the ports take just after a reset in the interface document,
sections Register ring and Corrected block input.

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

The table gives the figures of the recorded sign-off run S18 on the layouts
of runs L13 and L14.

.. list-table:: Static IR drop, bumps as sources, run S18
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - top
     - 1.865% (13.1 mV)
     - 1.652% (11.6 mV)
     - 2.25%
     - S18
   * - partition
     - 0.705% (4.9 mV)
     - 0.657% (4.6 mV)
     - 0.75%
     - S18

In run S18 the worst VDD drop at the top leaves 0.38% of the supply as
margin, and the block draws 161.0 mW at TT with the workload's activity,
133.1 mW of it in the models of the memories and partitions. The two levels
were analysed apart, so the partition's drop comes on top of the top's
figure. If the chip's bumps stand elsewhere, or the chip grid adds drop
ahead of the M9 pins, the analysis must be run again with the chip's bump
plan.

Memory model
------------

The memory (``fakeregfile_128x64``) has a typical-only Liberty model, which
every corner reads. Its delays in the SS and FF analyses, and in the SS and
FF views, are therefore estimates. The constraints derate its cell delays
by 10% (0.90 early, 1.10 late) on top of the 5% OCV to cover them. Each
memory's clock is taken up its port's tree until its write inputs hold at
FF (see Early trees of the input and write registers), so an error in that
estimate moves the hold and setup of the write data. Time the memory with
your own SS and FF models once you have them.

Spare cells
-----------

Both levels carry groups of spare cells, so that small logic changes can be
made in metal alone. Every group holds the same fifteen RVT cells, among
them two scan flip-flops (SDFHx1), and their kinds and uses are given in the
specification, section Spare cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Spare cells
     - Spare flip-flops
   * - ``rxa_lane``
     - 12
     - a 4 x 3 grid over the core, one group in each 20.4 x 15.1 um box
     - 180
     - 24
   * - ``ludhiana_rxa``
     - 24
     - a 12 x 2 grid over the north band, x = 1.1 to 711.2 um and
       y = 50.7 to 97.2 um, stopping 48 um short of the east edge
     - 360
     - 48

Cells are named ``spare_<group>_<cell>``, for example ``spare_5_nor2_1`` or
``spare_5_flop_0``, and each group's tie nets ``spare_<group>_high`` and
``spare_<group>_low``. Every spare cell stands fixed, and the gates' inputs
are tied and their outputs left open. ``spares.rpt`` gives the place of
each group at both levels (runs L13 and L14).

Each spare flip-flop is a working register. Inside a partition it is
clocked from the partition's core clock net, behind the lane's regional
gate, and at the top from the leaf of the port tree (``u_cg_port0`` or
``u_cg_port1``) nearest it. Its SE pin comes from ``scan_en`` and its D
pin from the group's tie-low cell, so it loads 0 on every functional clock,
and its output feeds only its scan chain. Your timing, power and clock tools
therefore see 48 more registers at the top and 24 more in each partition.

Every spare flip-flop stands at the end of a ``core_clk`` scan chain, after
every functional register of its chain. Each chain ends on the spare
flip-flop nearest its ``scan_out`` pin, and the others join the chain that
holds the register nearest them. The chain lengths given under Scan count
them.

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
     - Of them spare
     - Report
   * - 6k to 6k+3
     - lane k, ``core_clk``
     - 618, 617, 615, 618
     - 7, 6, 4, 7
     - ``build/rxa_lane/reports/scan_chains.rpt`` (run L13)
   * - 6k+4
     - lane k, ``rx_clk<k>``
     - 585
     - 0
     - same
   * - 6k+5
     - lane k, ``ring_clk``
     - 132
     - 0
     - same
   * - 48 to 54
     - top level, ``core_clk``
     - 674, 678, 674, 677, 671, 675, 687
     - 5, 8, 5, 7, 1, 5, 17
     - ``scan_chains.rpt`` (run L14)
   * - 55
     - top level, ``ring_clk``
     - 285
     - 0
     - same

The longest chain has 687 flip-flops, so one load takes 687 shift cycles,
6.87 us at 100 MHz. Both reports list the cells of each chain in shift
order.

In the shift mode ``scan_en`` is 1, one scan clock of 10 ns is created on
every clock pin, and every regional gate and every search gate is held open
through its test enable. Drive all ten clock pins from one scan clock
source. Every input and output has 3 ns outside on each side, counted from
the mean arrival of the scan clock. Hold from registers into the D inputs
of scan flops is not checked in this mode, because with ``scan_en`` at 1
every scan flop takes SI. In functional operation ``scan_en`` must be 0.
Change it only between shift sequences, because the functional constraints
hold it at 0 and the shift constraints hold the scan flops' SE pins at 1, so
its paths to the scan flops are timed in neither mode.

The kit's scan flip-flop (SDFH) has only an inverted output, so a chain
inverts at every stage. Your pattern tool must take the polarity of each bit
from the netlists of the block and the partition.

The eight receive-chain outputs ``scan_out[6k+4]`` are launched from the
partition's ``rx_clk`` pin, a few ps after the scan clock edge, while the
output budget counts from the mean scan clock arrival at the top's
registers, 219.0 ps into the core trunk at FF (run L14). Each of these
outputs therefore passes through 12 or 13 SLVT buffers at the top, 8 or 9
of them added by the routing stage to meet hold. After routing, the flow
turns them back to LVT one at a time from the port inward while hold is
under 8 ps, and stops before setup would fall under 8 ps. In run L14 the
flow read 14.9 to 20.0 ps of hold at FF on these outputs with 15.9 to
25.8 ps of setup at SS, so none went back to LVT
(``build/ludhiana_rxa/logs/6_eco.log``). Flat timing reads no hold under
+6.8 ps at FF in shift mode, so the 0 ps minimum of the budget holds for
them as for every other output.

What was not checked
--------------------

* The memory's SS and FF timing beyond the 10% derate, and its layout.
* Flat IR analysis of the partitions and the top together, and dynamic drop.
* Crosstalk, electromigration and metal fill.
