Ludhiana-RXA integration notes
==============================

Ludhiana-RXA (``ludhiana_rxa``) is the 8-lane receive aligner of a Fibre
Channel switch, built in ASAP7 for a 1.41 GHz core clock. You take it into
the chip as one hard block. Inside it, eight lane partitions (``rxa_lane``)
stand in a row just above the south edge, and a band across the north holds
the top-level logic, eight 128 x 64 two-port memories and the core clock
trunk.
The pins and registers are given in the interface document and the function
in the specification.

Figures taken from ``build/`` are measured on the current layouts, timing on
the routed layout, and each names the report it comes from. A report named
without a folder is in ``build/ludhiana_rxa/reports/``.

Deliverables
------------

``make top-finish`` builds the clock trunk, routing, hold repair, GDS and
views of the block, and writes the views into ``build/ludhiana_rxa/views/``.
The partition views, which ``make lane-finish`` writes, are in
``build/rxa_lane/views/`` under the same names with ``rxa_lane`` in place of
``ludhiana_rxa``.

.. list-table::
   :header-rows: 1

   * - File in ``build/ludhiana_rxa/views/``
     - Contents
   * - ``ludhiana_rxa.gds``
     - Layout of the block, with the partitions merged from their GDS.
       The memory cells are empty, because the kit's ``fakeregfile_128x64``
       is a stub without layout, so you must merge the memory layout at chip
       level.
   * - ``ludhiana_rxa.lef``
     - Outline, signal pins, supply pins on M9, and an obstruction on M1 to
       M9 over the whole outline
   * - ``ludhiana_rxa_SS.lib``
     - Timing model at SS, 0.63 V, 100 C
   * - ``ludhiana_rxa_TT.lib``
     - Timing model at TT, 0.70 V, 25 C
   * - ``ludhiana_rxa_FF.lib``
     - Timing model at FF, 0.77 V, 0 C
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

The three corners are those of the libraries in the kit, and each Liberty
header gives its voltage and temperature. Each Liberty view is written in a
session that loads its corner alone, together with the partition views of
the same corner, because with several corners loaded the fast view would take
the slow clock-to-output and hide hold misses. The views are written from the
constraints without the driving cell on the inputs, since that cell would
otherwise be counted into each arc from a clock pin. The 5 fF output load
stays in. The arcs from each clock pin include its insertion delay, and each
clock pin also has min and max clock tree path arcs that your clock tree tool
can read.

The memory (``fakeregfile_128x64``) has a typical-only Liberty model, which
all three sessions read.
Its delays in the SS and FF views are therefore estimates, and the
constraints derate its cell delays by 10% (0.90 early, 1.10 late) to cover
them.

``ludhiana_rxa.sdc`` holds ``scan_en`` at 0, so the Liberty views have no
arc on that pin, and chip timing of the functional mode must hold it at 0
too. The file also carries the derates of the block: 5% on-chip variation
on all delays (0.95 early, 1.05 late) and the memory derate above. When you
time the chip with the Liberty views, apply the on-chip variation of the
chip. The shift mode has no view, and its budgets are given under Port
timing.

The routed top-level netlist, with the partitions and memories as boxes, is
proved equal to its RTL with ``scan_en`` held at 0 (``equiv.rpt``).

Outline and pins
----------------

The block is 760.320 um wide and 97.740 um high (``floorplan.rpt``), an 8:1
strip whose south edge faces the SerDes row and whose north edge faces the
decoders. Each partition is 83.808 x 46.980 um and stands in a slot 95.040 um
wide, lane 0 at the west, with channels of 11.232 um between partitions and a
north band 48.072 um high (same report). The partitions stand 2.688 um above
the south edge, which leaves four rows of cells under them.

Every input pin except ``rx_clk<k>`` drives one buffer and nothing else. The
buffers of the receive pins stand in the rows under the partitions, and
``rx_clk<k>`` runs straight to the clock pin of its partition.

All signal pins are on the die edge. Pins on the north and south edges are on
M5, and pins on the east and west edges are on M4 and M6. The measured
positions below are pin centres from ``build/ludhiana_rxa/6_final.def``,
which the abstract repeats, with x counted from the west edge and y from the
south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
     - Measured (um)
   * - north
     - ``core_clk``
     - middle of the edge
     - x = 380.2
   * - north
     - ``core_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` 48 to 55
     - beside ``core_clk``
     - x = 356.2 to 404.1
   * - north
     - ``scan_in`` and ``scan_out`` 6k to 6k+5
     - above lane k, over the partition's scan pins
     - x = 7.2 to 86.8, plus 95.04 k
   * - north
     - ``cw<p>_*``, ``cb<p>_*``
     - above the middle of port p's four lanes
     - x = 173.4 to 254.0 (port 0), 519.5 to 634.2 (port 1)
   * - south
     - ``rx_clk<k>``, ``rx_rst_n<k>``, ``rx_data<k>``
     - under lane k, below the partition's receive pins
     - x = 7.2 to 47.1, plus 95.04 k
   * - east
     - ``mac<p>_*``
     - anywhere on the edge
     - y = 59.1 to 96.7
   * - east
     - ``ring_out_*``
     - anywhere on the edge
     - y = 40.6 to 60.2
   * - west
     - ``ring_clk``, ``ring_rst_n``
     - north band, on M4
     - y = 57.3 and 50.7
   * - west
     - ``ring_in_*``
     - level with lane 0's ring pins
     - y = 22.1 to 30.0

The block routes its signals on layers up to M7 and keeps M8 and M9 for its
supply mesh. The abstract obstructs M1 to M9 over the whole outline, so route
no chip wire across the block.

Power
-----

The block has one supply, VDD and VSS, with its supply pins on M9. There are
121 VDD and 121 VSS straps, each 2 um wide and running from y = 0.53 um to
97.21 um, on a 6.25 um pitch for each rail. The VDD straps are centred at
x = 8.08 + 6.25j um and the VSS straps at x = 5.08 + 6.25j um
(``build/ludhiana_rxa/views/ludhiana_rxa.lef``). M8 straps, also 2 um wide,
run east to west under them on a 7.2 um pitch for each rail, 13 of each
(``build/ludhiana_rxa/6_final.def``). The M8 and M9 mesh feeds M7 straps over
the partitions and channels and the finer grid of the north band. The
partitions take their supply from M7 through their M6 pins.

The drop analysis of the block assumes flip-chip bumps on a 50 um pitch for
each rail, in two rows at y = 25 um and y = 75 um. VDD bumps land on the M9
straps at x = 8.08 + 50i um and VSS bumps on those at x = 30.08 + 50i um,
each bump's 16 um pad over three straps of its rail (the top-level sign-off
settings, section power), and each memory is taken at 4 mW. On these
assumptions the sign-off command reads a VDD drop of 2.60%, over the top's
2.25% share, at the partitions' supply pins between bumps; see Open items. The static drop of 3% per rail is shared as 2.25% for the top level and
0.75% for each partition (the specification, section Floorplan). If the
bumps of the chip stand elsewhere, or the chip grid adds drop ahead of the M9
pins, that share no longer holds, and the analysis must be run again with
the bump plan of the chip.

Clocks
------

The clocks, their periods and their pins are listed in the specification,
section Clocking. All clocks are asynchronous to each other.

Core clock
~~~~~~~~~~

``core_clk`` drives a root buffer and ten regional clock gates placed beside
its pin, one for each lane partition (``u_cg_lane0`` to ``u_cg_lane7``) and
one for each port's memories and logic (``u_cg_port0``, ``u_cg_port1``). An
eleventh branch, which is not gated, clocks the clock control. Each of these
eleven nets runs on a delay-matched leg in the north band, and early legs
are padded so that all regions see the same arrival. The net of each port has
two legs, one to its memories and one to its output registers at the east
edge, so thirteen legs are matched in all (``cts_trunk.rpt``).
The specification gives the trunk plan in section Core clock trunk.

The block gates its regions itself. It needs ``core_clk`` running whenever a
lane receives, because the lane FIFOs have no full check (the
specification, section Capture and FIFO).

.. list-table::
   :header-rows: 1

   * - Insertion of ``core_clk``, rising edge (ps)
     - SS
     - FF
     - Report
   * - earliest sink of the top level, a partition clock pin
     - 219.4
     - 143.6
     - ``final_latency_SS.rpt``, ``final_latency_FF.rpt``
   * - latest sink of the top level, a port 0 memory
     - 470.5
     - 293.8
     - ``final_latency_SS.rpt``, ``final_latency_FF.rpt``
   * - mean over the top-level registers
     - 371.5
     - 232.4
     - ``final_timing.rpt``
   * - tree inside a partition, from its clock pin
     - 89.5 to 114.8
     - 58.6 to 76.5
     - ``build/rxa_lane/reports/route_timing.rpt``

The registers of the block are therefore clocked between 219.4 ps and about
585 ps after the ``core_clk`` pin at SS, and between 143.6 ps and about
370 ps at FF. The upper figures add the latest partition tree to the latest
top-level sink, so they are bounds. The limit is 646 ps at SS (the
specification, section Core clock trunk).

Your clock tree must treat the ``core_clk`` pin as a macro clock pin with
this insertion delay, and not as a register. The registers of the chip that
exchange ``cb``, ``cw`` and ``mac`` data with the block must be clocked at
the mean register arrival in the table above, counted from the edge at the
``core_clk`` pin. A tree that balances the pin itself against the chip
registers leaves the block late by that mean, which the outputs then lose
from setup and the inputs from hold.

Receive and ring clocks
~~~~~~~~~~~~~~~~~~~~~~~

``rx_clk<k>`` enters under lane k and reaches the partition's pin 4.5 to
6.2 ps later at SS (``final_latency_SS.rpt``). The tree inside the partition
adds 83.4 to 101.7 ps at SS (``build/rxa_lane/reports/route_timing.rpt``). The
top level has no register on ``rx_clk<k>``, so the ``rx_data<k>`` budget
counts from the clock edge at the pin. Drive the clock and data of each lane
from its SerDes as a pair. The lanes need no balancing against each other or
against ``core_clk``, because the deskew inside the block absorbs lane skew.

``ring_clk`` enters on the west edge and reaches its sinks 219.4 to 325.6 ps
later at SS (``final_latency_SS.rpt``). Its mean arrival at the top-level
registers is 302.8 ps at SS and 215.5 ps at FF (``final_timing.rpt``), and the
ring budgets count from it. Balance the ring registers of the chip next to the
block as for ``core_clk``. With 2.0 ns outside on each side of a 5 ns cycle,
the margin is wider.

Scan clock
~~~~~~~~~~

In shift mode all ten clock pins (``core_clk``, ``rx_clk0`` to ``rx_clk7``
and ``ring_clk``) carry the 100 MHz scan clock. The shift constraints
define it as one clock on all of them, so drive them from one scan clock
source.

Port timing
-----------

The budgets count from the mean clock arrival at the registers of the block,
and not from the clock edge at the pin. The constraints set each budget with
``at_mean_arrival``, which takes as the reference pin the clock pin of the
top-level register nearest the mean arrival. Partitions and memories are
left out of that mean. In ``ludhiana_rxa.sdc`` the reference for ``core_clk``
is ``u_port0.cw_data[113]$_DFF_P_/CLK`` and for ``ring_clk`` it is
``u_clock.u_drain_reload_sync.update_toggle$_DFFE_PP_/CLK``. The budgets come
from the specification, section Port budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (ps)
     - Counted from
   * - ``rx_data<k>``
     - ``rx_clk<k>``
     - input 445 of 1107
     - clock edge at the pin
   * - ``cb<p>_*``
     - ``core_clk``
     - input 320 of 709
     - mean arrival
   * - ``cw<p>_*``
     - ``core_clk``
     - output 320
     - mean arrival
   * - ``mac<p>_*``
     - ``core_clk``
     - output 390
     - mean arrival
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2000 each way of 5000
     - mean arrival
   * - ``core_rst_n``, ``scan_en``, ``rx_rst_n<k>``, ``ring_rst_n``
     - their own clock
     - input of half the period
     - as above for that clock
   * - ``scan_in[n]``, ``scan_out[n]``
     - the clock of chain n
     - half the period
     - as above for that clock
   * - all ports in shift mode
     - scan clock
     - 3000 each way of 10000
     - mean arrival of the scan clock

All minimums are 0 ps. In the analysis of the block each input is driven by
``BUFx4_ASAP7_75t_R`` and each output drives 5 fF.

With the chip registers clocked at the mean arrival of the block, an input
with 320 ps outside must be stable at the pin within 320 ps of that clock
edge and must not change before it. An output
with 390 ps outside reaches the pin within 709 - 390 = 319 ps of the edge and
holds its previous value until at least the edge. If your registers are
clocked earlier or later than the mean, the difference comes out of these
budgets. The Liberty views carry the same arcs, so chip timing with them
shows the effect directly.

The block meets timing on the routed layout with 5% on-chip variation,
except hold in shift mode at FF:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack (ps)
   * - setup at SS, functional
     - +0.5
   * - setup at FF, functional
     - +124.6
   * - hold at FF, functional
     - +10.0
   * - hold at SS, functional
     - +27.5
   * - setup at SS, shift
     - +5624.5
   * - hold at FF, shift
     - -26.3
   * - hold at SS, shift
     - +2.2

These figures are from ``final_timing.rpt``, in which the partitions are
timed through their Liberty views. The hold miss in shift mode is described
under Scan.

Resets
------

Each reset is active low and may be asserted and released asynchronously at
the pin. Inside, two-stage synchronizers of plain flip-flops take it into
the clock it serves. The minimum lengths assume that all clocks run (the
interface document, section Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Synchronized
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (11.4 ns)
     - on ``core_clk`` in the clock control, which then drives the core reset
       of each lane, synchronized again in the partition
   * - ``rx_rst_n<k>``
     - 16 ``rx_clk<k>`` cycles (17.7 ns), with ``core_clk`` running
     - on ``rx_clk<k>`` in lane k, and into the core clock of the lane
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles (80 ns)
     - on ``ring_clk``, at the top level and in each partition

The constraints bound each raw reset pin to one cycle of its clock, with no
hold check. The bound on ``core_rst_n`` is two core cycles, because it also
counts the input delay of the pin and the mean clock arrival that the delay is
referred to. What each reset does alone is given in the specification,
section Resets. The register ring drops transactions during ``ring_rst_n``
and shortly after it (the interface document, section Register ring), and a
port drops corrected blocks until one of its lanes leaves the hunt (the
interface document, section Corrected block input).

Scan
----

The block has 56 scan chains, with ports ``scan_in[55:0]`` and
``scan_out[55:0]`` and one shift enable, ``scan_en``. Each chain holds the
registers of one clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Flip-flops in each chain
     - Report
   * - 6k to 6k+3
     - lane k, ``core_clk``
     - 599, 599, 599, 598
     - ``build/rxa_lane/reports/scan_chains.rpt``
   * - 6k+4
     - lane k, ``rx_clk<k>``
     - 585
     - ``build/rxa_lane/reports/scan_chains.rpt``
   * - 6k+5
     - lane k, ``ring_clk``
     - 132
     - ``build/rxa_lane/reports/scan_chains.rpt``
   * - 48 to 54
     - top level, ``core_clk``
     - 641 or 642
     - ``scan_chains.rpt``
   * - 55
     - top level, ``ring_clk``
     - 260
     - ``scan_chains.rpt``

The longest chain has 642 flip-flops, so one load takes 642 shift cycles,
6.42 us at 100 MHz. The chains are stitched by placement, and both reports
list the cells of each chain in shift order.

In shift mode ``scan_en`` is 1, all clock pins carry the scan clock and all
regional gates are held open through their test enables. In functional
operation ``scan_en`` must be 0. Change it only between shift sequences,
because the constraints of both modes hold it constant and no view times its
paths.

The kit's scan flip-flop (SDFH) has only an inverted output, so the chains
invert at every stage. The polarity of a bit alternates from one cell to
the next, and your pattern tool must take it from the netlists of the block
and the partition rather than assume a chain that does not invert.

Hold in shift mode at FF misses by up to 26.3 ps at the eight receive-chain
outputs ``scan_out[6k+4]`` (``final_hold_shift_FF.rpt``), and by 4.5 ps in
sign-off (the sign-off pending list). These chains are launched from the
``rx_clk`` pin of the partition, 2.5 ps after the scan clock edge, while the
output budget counts from a reference register clocked 241.4 ps after it.
The delay is not added in the block, because in the functional mode the
same ports have less setup slack at SS than the smallest hold buffer adds
there. The chip must capture these eight outputs with about
27 ps more hold margin at FF than the 0 ps minimum gives.

Open items
----------

The items still open at hand-off are kept in the sign-off pending list and
in the README, section "What is closed and what is open". The pending list
holds three rows today: the shift-mode hold at the receive-chain scan
outputs described under Scan, port 0's MAC output registers 36.7 ps before
the mean ``core_clk`` arrival at SS (the limit is 35.45 ps), and the VDD drop
of 2.60% described under Power.
