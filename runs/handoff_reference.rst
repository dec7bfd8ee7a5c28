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
