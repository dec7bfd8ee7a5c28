HC1: hand-off budgets from the clock ports
===========================================

The hand-off constraints of release 1.1 counted each clock's port budgets
from one reference pin, the register nearest the mean over SS, TT and FF.
In shift mode that was ``u_port0.u_deskew.read_data[185]``, behind port 0's
regional gate. A timer that passes no rising edge through a gate whose SE
is held at 1 gives that pin no arrival, and so times none of the shift
budgets.

Registers without a gate
------------------------

A first change kept one file a mode and chose the reference among the
registers whose clock comes from the port through buffers alone. The top
has 427 such registers on scan_clk and 165 on core_clk, all in the clock
control and ahead of the regional gates. The best of them stand far off the
mean at SS and FF, because the gated registers sit behind more cells, whose
share of the arrival changes with the corner:

.. list-table:: Best ungated reference, offset from the mean (ps)
   :header-rows: 1

   * - Mode and clock
     - Register
     - SS
     - TT
     - FF
   * - shift, scan_clk
     - ``u_clock.u_port_enable_sync.update_seen``
     - +18.0
     - +2.1
     - -8.1
   * - func, core_clk
     - ``u_clock.u_port_enable_sync.update_seen``
     - +14.7
     - +0.4
     - -8.8
   * - 1.1 reference, scan_clk (gated)
     - ``u_port0.u_deskew.read_data[185]``
     - -6.8
     - -3.0
     - -0.4

No ungated register comes within 11.5 ps of the mean at every corner, even
with a constant added to its delays. With the ungated pin, the top's own
session at SS (partitions as timing models) read hold at ``scan_out[4]`` at
-6.0 ps in shift: the handed-off budget, counted from a pin 18 ps late,
was not what the specification gives.

One file a corner
-----------------

The hand-off now holds a file for each mode and corner. Each port delay
counts from the clock edge at the port, with that corner's mean latency
added to an input delay and taken from an output delay, so no delay names a
pin. The mean is taken over the top's registers and memories, as the
sign-off procedures count it, and the session fails when the two differ by
more than 0.05 ps.

``make handoff-ports`` then read each file at SS and FF on the routed
layouts (commit ``2a91261`` layouts, unchanged):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Ports with a delay
     - Timed
     - At setup alone
   * - ludhiana_rxa, func
     - 2,296 (``scan_en`` held aside)
     - 2,296
     - 10 resets under the hold false path
   * - ludhiana_rxa, shift
     - 2,296
     - 2,296
     - 8 ``rx_rst_n<k>``, into partition pins with no hold check in the view
   * - rxa_lane, func
     - 239
     - 239
     - 3 resets under the hold false path
   * - rxa_lane, shift
     - 239
     - 239
     - none

Worst port slack in the top's session (partitions as views) was +18.9 ps
setup at ``scan_out[27]`` in func at SS, and +6.0 ps hold at ``scan_out[4]``
in shift at FF. OpenSTA 3.1.0, given the same netlist, parasitics and func
file at SS, timed all 2,297 ports at setup and all but the 10 resets at
hold. Given the shift file, it timed 642 at setup and 634 at hold, because
it clocks none of the registers behind the regional gates while SE is held
at 1. That is the timer's reading of the ICG cell, not of the reference;
``doc/integration.rst`` gives the workaround that flat timing uses.

Flat timing, which now checks that each stated latency is within 1 ps of
its own flat mean (all agree to 0.1 ps), read:

.. list-table::
   :header-rows: 1

   * - Run
     - func setup SS
     - func hold FF
     - shift hold SS
     - shift hold FF
   * - 1.1, reference pins
     - +6.0
     - +5.3
     - +6.2
     - +6.4
   * - per-corner files
     - +6.0
     - +5.3
     - +6.2
     - +6.0

Shift hold at FF moved by the 0.4 ps between the old pin and the mean.

HC2: shift budgets that both timers time
========================================

With the shift files of HC1, OpenSTA 3.1.0 clocks no register behind the
ten regional gates, because ``scan_en`` held at 1 on the port also holds
each gate's SE at 1. It then times only 641 of the 2,296 budgets that the
place-and-route tool times at SS.

What changed
------------

The constraint session now writes the shift files with SE held at 1 on the
SE pin of every scan flop of the level and ``scan_en`` left free, and says
why in one sentence at the head of each file. Before it moves the value, it
checks that ``scan_en`` reaches nothing but scan flop SE pins, clock gate SE
pins and partition pins:

.. code-block:: text

   handoff: SE held at 1 on 4939 scan flops, scan_en free at 10 clock gates and 8 partition pins
   handoff: SE held at 1 on 3112 scan flops, scan_en free at 0 clock gates and 0 partition pins

The 1.2 top holds 4,751 scan flops. The mean latencies are those of HC1 to
0.1 ps. ``make handoff-ports`` now also reads each file in OpenSTA, with the
hand-off netlist, parasitics and timing views, and fails on a port that
either timer leaves untimed. The OpenSTA session compares its worst setup
and hold slack, over all paths and at the ports, with the place-and-route
tool's, and splits each difference over 1 ps into data arrival, required
time and the stages that differ (``build/handoff/reports/timers.rpt``).
Flat timing now reads the shift files as written and holds SE at 1 on the
scan flops of each partition copy itself.

With ``scan_en`` free, its shift budget (3,000 ps outside) is timed at the
top into the SE pins of the ten gates and the ``scan_en`` pins of the eight
partition views. The worst such setup slack is +3,758.6 ps at
``u_lane7/scan_en`` at SS, which is now the worst shift setup of the top.
In the partition ``scan_en`` reaches only the held SE pins, so its budget
has no timed path there, and the port check lists it apart. The path from
``scan_en`` to the scan flops' SE pins is timed in neither mode, as before.
The gates' ENA checks are now timed in shift mode by both timers, although
SE holds the gates open while the chains shift. A session of both timers
outside the project's scripts, on the changed top's shift files of this
run, read the same gate checks within 0.1 ps:

.. list-table:: Regional gate checks in shift mode, least over the ten gates (ps)
   :header-rows: 1

   * - Corner
     - ENA setup
     - ENA hold
     - SE setup
     - SE hold
   * - SS
     - +9,147.2
     - +411.0
     - +5,998.0
     - +552.7
   * - FF
     - +9,402.7
     - +225.3
     - +6,314.2
     - +313.0

In the same session both timers clocked all 4,975 register clock pins of
the top at SS and FF.

Ports timed
-----------

Runs at commit ``b5e9bdc``: ``make handoff handoff-check handoff-ports``
for the changed top, and ``make SIGNED_TOP=build/ludhiana_rxa
HANDOFF=build/handoff_1.2 handoff handoff-check handoff-ports`` for the 1.2
top, as ``make signoff-1.2`` calls it. Each run also times the partition.
Both tops and both corners gave the same counts:

.. list-table:: Ports timed at SS and at FF, the same in both timers
   :header-rows: 1

   * - Level, mode
     - Ports with a delay
     - Set apart
     - Timed
     - At setup alone
   * - ludhiana_rxa, func
     - 2,297
     - ``scan_en``, held at 0
     - 2,296
     - 10 resets, under the hold false path
   * - ludhiana_rxa, shift
     - 2,297
     - none
     - 2,297
     - 8 ``rx_rst_n<k>``, into partition pins without a hold check
   * - rxa_lane, func
     - 240
     - ``scan_en``, held at 0
     - 239
     - 3 resets, under the hold false path
   * - rxa_lane, shift
     - 240
     - ``scan_en``, whose loads are all held
     - 239
     - none
   * - ludhiana_rxa, shift, HC1 file, SS
     - 2,297
     - ``scan_en``, held at 1
     - 2,296 by the place-and-route tool, 641 by OpenSTA
     - 

Worst slack
-----------

Worst slack over all paths, in ps, from each run's reports. The difference
is OpenSTA's figure less the place-and-route tool's:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup, tool
     - Setup, OpenSTA
     - Difference
     - Hold, tool
     - Hold, OpenSTA
     - Difference
   * - rxa_lane, func, SS
     - +14.05
     - +14.60
     - +0.55
     - +19.80
     - +19.84
     - +0.04
   * - rxa_lane, func, FF
     - +152.71
     - +152.76
     - +0.05
     - +7.97
     - +7.97
     - 0.00
   * - rxa_lane, shift, SS
     - +6,176.15
     - +6,177.66
     - +1.51
     - +19.80
     - +19.84
     - +0.04
   * - rxa_lane, shift, FF
     - +6,435.13
     - +6,435.55
     - +0.42
     - +7.97
     - +7.97
     - 0.00
   * - ludhiana_rxa 1.3, func, SS
     - +4.23
     - +4.40
     - +0.17
     - +0.55
     - +0.39
     - -0.16
   * - ludhiana_rxa 1.3, func, FF
     - +164.04
     - +164.06
     - +0.02
     - +3.84
     - +3.85
     - +0.01
   * - ludhiana_rxa 1.3, shift, SS
     - +3,758.61
     - +3,758.54
     - -0.07
     - +0.55
     - +0.39
     - -0.16
   * - ludhiana_rxa 1.3, shift, FF
     - +5,202.56
     - +5,202.45
     - -0.11
     - +5.19
     - +5.19
     - 0.00
   * - ludhiana_rxa 1.2, func, SS
     - +5.98
     - +6.00
     - +0.02
     - +6.23
     - +6.10
     - -0.13
   * - ludhiana_rxa 1.2, func, FF
     - +163.72
     - +163.75
     - +0.03
     - +5.31
     - +5.34
     - +0.03
   * - ludhiana_rxa 1.2, shift, SS
     - +3,830.90
     - +3,830.84
     - -0.06
     - +6.23
     - +6.10
     - -0.13
   * - ludhiana_rxa 1.2, shift, FF
     - +5,244.09
     - +5,244.01
     - -0.08
     - +5.99
     - +5.99
     - 0.00

At the ports the two timers agree within 0.16 ps, but for the same
partition path below. The top's worst hold in both modes at SS is the scan
path from ``u_port0.u_status_sync.snapshot[38]`` to
``u_port1.u_deskew.band_phase[2]``, the thin margin that flat timing also
reads (+0.6 ps).

One difference is over 1 ps, the partition's shift setup at SS, from
``ring_in_addr[1]`` to ``u_ring_node.ring_loss_limit[2]`` with over 6 ns of
slack:

.. code-block:: text

   DIFFERENCE setup all: same path, OpenSTA has data arrival -1.5 ps and required time -0.0 ps
   against the place-and-route tool, stage delays _17931_/Y -0.92, _17947_/Y -0.59

Both timers give the AO32x1 ``_17929_``, which drives 12 loads (7.68 fF),
the same delay (91.92 and 91.91 ps), but not the same output slew: 126.2 ps
in the place-and-route tool and 123.0 ps in OpenSTA. The slower slew makes
the next two cells, ``_17931_`` and ``_17947_``, 0.9 and 0.6 ps slower. The
two timers reduce the routed load of that net to a different output slew,
which neither the constraints nor the hand-off files can change.

Checks on bad inputs and run times
----------------------------------

``make handoff-selftest`` passed. On a copy of the changed top's shift file
at SS with ``scan_en`` held at 1 on the port again, the hand-off check
failed the file, the place-and-route tool timed every port and OpenSTA did
not:

.. code-block:: text

   handoff-check: FAIL .../ludhiana_rxa.shift.SS.sdc: no set_case_analysis 1 [get_pins {
   handoff-check: FAIL .../ludhiana_rxa.shift.SS.sdc: scan_en held on the port, not on the scan flops
   handoff_ports: PASS 2296 of 2296 constrained ports timed: 2288 at setup and hold, ...
   handoff_ports: FAIL 1655 of 2296 constrained ports untimed, first cb0_data[0] (setup and hold)

The constraint session failed the func constraints given as the shift mode.
``make measure-selftest`` passed, with a new case in which one of the top's
scan flops is left free, and ``make flat-timing`` passed on both tops with
the figures of release 1.3 and 1.2 unchanged (changed top: func setup +4.2
ps at SS, hold +0.6 ps at SS and +3.8 ps at FF, shift hold +0.6 ps at SS
and +5.2 ps at FF).

With three threads, ``make handoff-ports`` took 141 s on the changed top
and 130 s on the 1.2 top, of which each OpenSTA session took 10 to 15 s and
each place-and-route session under 2 s. The hand-off selftest took 24 s,
the flat timing selftest 38 s and flat timing of the changed top 20 s.

Not checked: ``make handoff-ports`` times SS and FF, so the TT files are
checked by ``make handoff-check`` alone. The constraint session's check that
``scan_en`` reaches no other pin has not been seen to fail. A difference
over 1 ps between the timers is written with its cause, but does not fail
the target.

HC4: the hand-off of release 2.0
================================

``make handoff-ports`` ran again in the recorded run S12 on the layouts of
run L10 (``build/handoff/reports/timers.rpt``, commit ``22eb9c7``), and
passed on both timers in both modes at SS and FF with the port counts of
HC3. The top's figures are those of HC3 to 0.1 ps:

.. code-block:: text

   == rxa_lane.func.SS
   compare setup all        18.53      25.32      +6.79
   compare setup ports      66.65      66.67      +0.02
   == ludhiana_rxa.func.SS
   compare setup all         9.39       9.42      +0.03
   == ludhiana_rxa.shift.FF
   compare hold  all         1.31       1.32      +0.01

The partition's setup ECO took the search's compare paths from +0.5 to
+18.5 ps in the place-and-route tool's reading against the hand-off
constraints, and from +9.3 to +25.3 ps in OpenSTA's; the two timers still
differ by 6.8 ps on them, and by 0.02 ps at the ports. The cause of that
difference was not traced.

HC3: the hand-off of revision 2.0
=================================

``make handoff-ports`` ran in the recorded run S11 on the layouts of run L6
(report ``build/handoff/reports/timers.rpt``, commit ``d03ac93``). Both
timers time every constrained port of both modes at SS and FF: 239 func
and 240 shift ports in the partition, 2,296 func and 2,297 shift ports at
the top. The partition's shift mode now times all 240 ports, because
``scan_en`` also reaches the test enable of the search's three clock gates.

.. code-block:: text

   == rxa_lane.func.SS
   compare setup all         0.47       9.34      +8.87
   == ludhiana_rxa.func.SS
   compare setup all         9.39       9.42      +0.03
   == ludhiana_rxa.shift.FF
   compare hold  all         1.41       1.42      +0.01

The two timers agree within 0.2 ps at the top and on every port figure. In
the partition's func mode at SS they differ by 8.9 ps on the search's
compare paths (``chunk_count`` to ``match``), which the place-and-route
tool reads at +0.5 ps and OpenSTA at +9.3 ps against the hand-off
constraints. The same paths are the ones that flat timing reads at -2.1 ps
(``layout_2_0.rst``); the cause of the difference between the timers was
not traced.
