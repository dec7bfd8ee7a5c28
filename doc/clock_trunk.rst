Core clock trunk
================

``core_clk`` enters at the middle of the north edge of ``ludhiana_rxa`` and
drives one root buffer (``trunk_root_*``, BUFx24) placed beside the pin. The
root drives the ten regional gates (``u_cg_lane0`` to ``u_cg_lane7`` and
``u_cg_port0``, ``u_cg_port1``, each an ICGx2 cell ``u_icg``) and the
ungated branch of the clock control. From each gate, and from the root for
the ungated branch, a leg runs along the north band to its region:

* eight lane legs, each ending above its partition's ``core_clk`` pin, from
  which a drop runs down on M7,
* two legs for each port, one to its SRAM cluster and one to its output
  registers at the east edge, each ending where the port's register tree
  begins,
* the ungated leg (``free``), which ends over the clock control's registers.

Every leg has four BUFx12f stages, the first beside its gate and the last at
the end of the leg. Legs that came early at the clock tree stage have BUFx2
pads in front of their first stage. The nets into and between the stages,
and each lane's drop, carry the non-default rule ``trunk`` (double width and
spacing on M6 and M7). The trunk's cells and nets are held from later
repairs. The tree builder works only below the port and ungated legs, and
each SRAM clock pin hangs on its port's register tree through a BUFx4f of
its own. The plan, its budgets and the reasons for them are given in the
specification, section Core clock trunk.

The trunk as routed
-------------------

You get the tables below with ``make trunk-report``. It reads the routed
top (``build/ludhiana_rxa/6_final.def``) and its extracted parasitics in
one session per corner, with the cells' Liberty of that corner, the SRAM's
typical Liberty under the 10% derate of the constraints, and the
partition's view of that corner. It writes
``build/ludhiana_rxa/reports/trunk_<corner>.rpt`` and then this table. The
figures below were measured on the layout of commit ``2a91261`` (run S2).

A leg's wire is the routed length of every net from its gate to the end of
the leg, the net that its last stage drives included. For a lane leg that
net is the drop, and for the other legs it is the top net of the tree below.
The gate net of a port is shared by the port's two legs and is counted in
both. The root's own net belongs to the root row and not to the ungated leg.
Arrivals are late arrivals of the rising edge in ``func``, with the 5% OCV
of the constraints. A partition is a sink with one clock pin, and its
insertion adds the clock tree delay that its view gives for the measured
slew at that pin.

.. include:: clock_trunk_table.rst

M6 and M7 carry 79% (lane 4) to 99% (lane 0) of each leg's wire, and M6
the longest share on every leg but lane 4, whose leg is short and mostly its
M7 drop. The rest, up to 42 um on a leg (port 0's SRAM leg, 31.5 um of it on
M4), runs on M2 to M5, where
the rule's double spacing does not apply. The net that each port and
ungated leg drives carries ``CTS_NDR_0``, the tree builder's own rule,
instead of ``trunk``.

Compared with the plan at SS, the root and gate take 63 to 67 ps against
60 ps, and a lane leg from its gate to the partition pin takes 187 to 258 ps
against 220 ps. The partition's own tree adds about 102 ps, well inside the
200 ps planned. The latest insertion, 455.8 ps at an SRAM of port 1, is
under the 646 ps limit.

The lane legs were matched at the clock tree stage on estimated wires
(``cts_trunk.rpt``, within 39 ps at SS). On the routed wires they spread
over 69.6 ps at SS, from lane 0 (252.1 ps at its pin) to lane 3 (321.7 ps).
The lanes nearest the root (3 and 4) have seven pads each and now come
latest. The cause of the shift between the two stages has not been traced.
The block-wide skew below still meets its limit, but this spread takes most
of it.

Skew
----

Skew is measured on mid arrivals ((early + late) / 2) over every
edge-triggered flop and SRAM clock pin, those in the eight partition copies
included, by ``make clock-figures`` on commit ``2a91261``
(``clock_figures_<corner>.rpt``). That target times both levels flat, with
each partition's netlist and parasitics read once for each copy.

.. list-table:: core_clk skew (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - block-wide
     - 76.6
     - 43.8
     - 31.8
     - 120
   * - within a partition copy, worst of eight
     - 6.5
     - 5.9
     - 6.7
     - 60
   * - mean mid arrival over all sinks
     - 367.7
     - 276.9
     - 227.4
     -
   * - latest insertion
     - 431.7
     - 317.4
     - 261.4
     - 646 at SS

The latest sink is a memory clock pin of port 1 at SS and TT
(``u_port1.u_deskew.u_sram2.u_mem/rclk``) and port 0's
``transit_data[225]`` at FF, and the earliest is a lane 0 flop. Since
release 1.1 each memory's clock buffer hangs one level up its register
tree, which took the latest insertion from 455.8 to 431.7 ps at SS. The
sign-off command measures its own skew over the top's own registers on all
clocks together, 77.1 ps at SS (run S2). The project's report gives the
same measure as 81.9 ps.

Port registers against the mean
-------------------------------

Port budgets count from the mean clock arrival, so every register on a port
path must sit near it. The limit is 5% of the period (35.45 ps) on the top's
own registers, and the plan sets a goal of 30 ps (the specification, section
Core clock trunk). Both measures are given below. The sign-off command
counts from the mean of the top's own registers (run S2), and ``make
clock-figures`` counts both from that mean (1,580 registers) and from the
mean over all sinks (2,325 registers, partition registers on port paths
included).

.. list-table:: Largest port register offset from the core_clk mean (ps)
   :header-rows: 1

   * - Measure
     - SS
     - TT
     - FF
     - Limit
   * - sign-off, the top's own registers
     - 17.4
     - 17.4
     - 20.4
     - 35.45
   * - ``make clock-figures``, the top's own registers
     - 17.6
     - 15.0
     - 15.5
     - 35.45
   * - ``make clock-figures``, all sinks
     - **41.0**
     - 23.3
     - 15.8
     - 30, goal

The top's worst registers are ``u_port1.cw_phase[0]`` at SS,
``u_port1.mac_data[33]`` at TT and ``u_port0.mac_data[258]`` at FF. Over
all sinks the goal is missed at SS by lane 0's receive reset synchronizer
(``u_lane0/u_rx_core_reset_sync.sync_stage[0]``, on ``rx_rst_n0``), which
sits 41.0 ps before the mean. Lane 0 has the earliest partition pin
(250.7 ps at SS). At TT the same register is worst with 23.3 ps, and at FF
``u_port0.mac_data[258]``.

Port 0's east leg, which missed in run R3 (36.7 ps in sign-off), got one
pad after global routing and now reaches its registers at 378.9 to
384.2 ps at SS (trunk table above).

Gate enables
------------

Each gate's enable register sits beside its gate on the ungated branch. Its
clock arrival L must stay under 500 ps at SS, so that the short path to the
gate's enable pin fits in the cycle (the specification, section Gate enable
budget). ``make clock-figures`` reads L on all ten enable registers:

.. list-table:: Latest enable register clock arrival L (ps)
   :header-rows: 1

   * - SS
     - TT
     - FF
     - Limit
   * - 407.4
     - 297.0
     - 235.6
     - 500 at SS

In every corner the latest is ``u_clock.lane_gate_enable[6]``.

.. list-table:: Gate enable slack (ps)
   :header-rows: 1

   * - Check
     - Slack, ten gates
     - Worst gate
     - Report
   * - ``func`` setup, SS
     - 135.0 to 167.7
     - ``u_cg_lane7``
     - ``flat_func_SS.rpt``
   * - ``func`` hold, FF
     - 225.3 to 239.6
     - ``u_cg_lane0``
     - ``flat_func_FF.rpt``
   * - ``shift`` setup, SS
     - 9147.3 to 9180.0
     - ``u_cg_lane7``
     - ``flat_shift_SS.rpt``
   * - ``shift`` hold, FF
     - 225.3 to 239.6
     - ``u_cg_lane0``
     - ``flat_shift_FF.rpt``

The figures come from ``make flat-timing`` on the routed layout. The clock
tree stage, on estimated wires, reads 133.2 ps at SS in ``func``, worst at
``u_cg_lane3`` (``cts_gates.rpt``). In ``shift`` ``scan_en`` holds every gate
open through its test enable, so the enable register does not decide the
gate there.

Flat timing
-----------

``make flat-timing`` times both levels flat in both modes against the
hand-off constraints, with every port budget counted from its reference
figure (the integration notes, section Pins and budgets). Every one of
29,723 register clock pins is reached by a rising edge in each, and the
target fails on any negative setup or hold slack.

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - Worst hold path at FF
   * - ``func``
     - +6.0
     - +5.3
     - ``u_port0.transcode_data[1]`` to ``u_port0.transit_data[1]``
   * - ``shift``
     - +5708.5
     - +6.4
     - lane 0's receive chain to ``scan_out[4]``

In ``shift`` the case value 1 is set on the SE pins of the 29,647 scan
flops, not on the ``scan_en`` port. The SE pins of the ten gates follow the
free ``scan_en``. With SE held at 1 on a gate, OpenSTA drops the gate's
unconditional CLK to GCLK arc, because its conditional arc then always
holds, and no clock would reach the registers behind it; the session is
set up so that both timers read it alike.

Release 1.0 read -15.9 ps of shift hold at FF at 66 input ports, because
its flat session counted the tester budgets from the mean arrival over
every register, partitions included, about 30 ps before the top's own.

What the report does not cover
------------------------------

* It takes the partitions from their views. The flat figures above come
  from ``make clock-figures`` and ``make flat-timing``.
* It reads the routed DEF, so that OpenROAD can run it as well as the
  place-and-route tool. The DEF carries the same wires and rules.
* It reports late arrivals of the rising edge in ``func`` only.
* The SRAM's SS and FF delays are the typical ones under the 10% derate.
