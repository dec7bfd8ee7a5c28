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
figures below were measured on the layout of run R3.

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

M6 and M7 carry 80% (lane 4) to 99% (lane 7) of each leg's wire, and M6
the longest share on every leg but lane 4, whose leg is short and mostly its
M7 drop. The rest, up to 34 um on a leg (lane 2), runs on M2 to M5, where
the rule's double spacing does not apply. The net that each port and
ungated leg drives carries ``CTS_NDR_0``, the tree builder's own rule,
instead of ``trunk``.

Compared with the plan at SS, the root and gate take 61 to 73 ps against
60 ps, and a lane leg from its gate to the partition pin takes 191 to 257 ps
against 220 ps. The partition's own tree adds about 102 ps, well inside the
200 ps planned. The latest insertion, 470.4 ps at an SRAM of port 0, is
under the 646 ps limit.

The lane legs were matched at the clock tree stage on estimated wires
(``cts_trunk.rpt``, within 39 ps at SS). On the routed wires they spread
over 64.8 ps at SS, from lane 0 (255.4 ps at its pin) to lane 3 (320.2 ps).
The lanes nearest the root (3 and 4) have seven pads each and now come
latest. The cause of the shift between the two stages has not been traced.
The block-wide skew below still meets its limit, but this spread takes most
of it.

Skew
----

Skew is measured on mid arrivals ((early + late) / 2) over every
edge-triggered flop and SRAM clock pin, those in the eight partition copies
included, by ``make clock-figures`` on the layout of run R3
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
     - 114.2
     - 74.8
     - 57.9
     - 120
   * - within a partition copy, worst of eight
     - 6.5
     - 5.9
     - 6.7
     - 60
   * - mean mid arrival over all sinks
     - 369.1
     - 278.0
     - 228.3
     -
   * - latest insertion
     - 470.4
     - 355.7
     - 293.7
     - 646 at SS

At every corner the latest sink is ``u_port0.u_deskew.u_sram2.u_mem/rclk``.
The earliest is a primitive check register of port 0 at SS, a lane 0 flop
at TT and a codeword output register of port 1 at FF.

Port registers against the mean
-------------------------------

Port budgets count from the mean clock arrival, so every register on a port
path must sit within 30 ps of it (the specification, section Core clock
trunk). ``make clock-figures`` on run R3 measures 2,325 such registers.

.. list-table:: Largest port register offset from the core_clk mean (ps)
   :header-rows: 1

   * - Corner
     - Offset
     - Register
     - Limit
   * - SS
     - -45.6
     - ``u_port0.mac_data[120]`` (``mac0_data[120]``)
     - 30
   * - TT
     - +24.5
     - ``u_port0.input_data[185]`` (``cb0_data[185]``)
     - 30
   * - FF
     - +24.6
     - ``u_port0.input_data[185]`` (``cb0_data[185]``)
     - 30

Port 0's MAC output registers miss at SS. They hang on the port's east leg,
which is 479.5 um long, has no pad, and reaches its registers at 346 to
351 ps at SS (trunk table above), against a mean of 369.1 ps. The sign-off
command reads the same registers 36.7 ps early against its 35.45 ps limit
(run R3), and that row stands in the sign-off pending list. A pad on that
leg after routing brought them to the mean but took setup at the MAC outputs
to -6.6 ps (run R3), so it was not kept.

Gate enables
------------

Each gate's enable register sits beside its gate on the ungated branch. Its
clock arrival L must stay under 500 ps at SS, so that the short path to the
gate's enable pin fits in the cycle (the specification, section Gate enable
budget). ``make clock-figures`` on run R3 reads L on all ten enable
registers:

.. list-table:: Latest enable register clock arrival L (ps)
   :header-rows: 1

   * - SS
     - TT
     - FF
     - Limit
   * - 403.3
     - 294.2
     - 233.6
     - 500 at SS

In every corner the latest is ``u_clock.lane_gate_enable[6]``.

.. list-table:: Gate enable slack (ps)
   :header-rows: 1

   * - Mode and corner
     - Routed layout
     - Report
   * - ``func``, SS
     - *to be filled*
     - ``make clock-figures``, ``clock_figures_SS.rpt``
   * - ``func``, FF (hold)
     - *to be filled*
     - ``make clock-figures``, ``clock_figures_FF.rpt``
   * - ``shift``, SS
     - *to be filled*
     - ``make flat-timing``, ``flat_shift_SS.rpt``
   * - ``shift``, FF (hold)
     - *to be filled*
     - ``make flat-timing``, ``flat_shift_FF.rpt``

**Place for the routed figures.** The rows above are to be filled from the
reports named, once both targets report the gates' enable checks. Until
then the only enable slack on record is that of the clock tree stage on
estimated wires: +115.6 ps at SS in ``func``, worst at ``u_cg_lane3``
(``cts_gates.rpt`` and ``cts_closure.rpt``, ``make top-finish`` of run R3).
In ``shift`` ``scan_en`` holds every gate open through its test enable, so
the enable register does not decide the gate there.

Flat timing
-----------

``make flat-timing`` on run R3 times both levels flat in ``func``: setup
+5.3 ps at SS (``cb0_data[242]`` into ``u_port0.input_data[242]``) and hold
+6.7 ps at FF (``ring_in_valid`` into lane 0's ring node), with every one of
29,723 register clock pins reached by a rising edge (``flat_func_SS.rpt``,
``flat_func_FF.rpt``). ``shift`` is not timed flat, because with ``scan_en``
held at 1 the timer passes no rising edge through a regional gate.

What the report does not cover
------------------------------

* It takes the partitions from their views. The flat figures above come
  from ``make clock-figures`` and ``make flat-timing``.
* It reads the routed DEF, because the router's own database format can't
  be read by the timer's session. The DEF carries the same wires and rules.
* It reports late arrivals of the rising edge in ``func`` only.
* The SRAM's SS and FF delays are the typical ones under the 10% derate.
