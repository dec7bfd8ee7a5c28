C1 to C5: the top's three misses
================================

Run R3 left the top with three misses in ``signoff/pending``: hold of
-4.8 ps at the receive-chain scan outputs in shift at FF, port skew of
36.7 ps at port 0's MAC output registers at SS (limit 35.45 ps), and a
static VDD drop of 2.60% (limit 2.25%). Each run below rebuilt the top from
the stage that changed (``make top top-finish``) and was judged by
``signoff run --only parasitics,slack,clocks`` and ``--only ir``, each with
its own output folder. The partition was not rebuilt.

Receive-chain scan outputs
--------------------------

Read flat at SS in func (both netlists and their SPEF), the path to
``scan_out[4]`` takes 240 ps inside the partition (101 ps of clock
insertion, 91 ps of clock to output and a 42 ps output buffer) and 272 ps
in the top's seven hold buffers, so most of it does not lie in the
partition. Timed flat, where the mean arrival of ``rx_clk0`` counts the
partition's tree, the path has 109 ps of setup slack. The top's sign-off
sees 7.7 ps, because the partition is a black box there: its clock
insertion counts as data, while ``rx_clk0`` has no register at the top and
its reference arrival stays at the pin. In shift at FF the same output must hold past the mean scan clock
arrival of the core registers, 220 ps. The two modes then meet on the hold
buffers, and RVT buffers on that path cost 2.6 times their FF hold delay in
SS setup (28.1 ps late at SS against 10.8 ps early at FF), SLVT ones about
2.2 times. The partition's scan-port budget was left as it was, since its
share (240 ps) is no larger than the top needs from it.

The flow read these endpoints at -26 to -30 ps where sign-off read -4.8 ps,
for two reasons found in probes on the R3 layout:

* For an output's hold check the router's timer takes the late clock
  arrival of the port budget's reference register (241.4 ps for
  ``u_port1.u_deskew.write_pointer[17]`` at FF), sign-off about the early
  one (220.2 ps for its own reference register), 21 to 33 ps apart.
* The ECO defined its shift scenes after reading the wires, so they had
  none, and its shift repairs saw clock arrivals 80 ps early.

Two more faults of the same kind turned up: the tree stage read its port
budgets before the wire estimate, from a reference 144 ps off the mean, and
put up to 175 ps of hold buffers on the MAC outputs (four BUFx4 on
``mac0_data[168]``), which is where their setup went. Each output's minimum
delay now rises by half its reference register's spread at FF, the tree
stage reads its budgets again on estimated wires, and the ECO reads the
wires after defining every scene. The scan-output buffers of the eight
receive chains become SLVT, and SLVT buffers go in until hold is met.

Port skew
---------

After global routing each leg that feeds the top's registers gets the pad
count, taken off or added, that brings its registers' mean arrival nearest
the top's mean at both SS and FF. In run C5 port 0's east leg stood 35.5 ps
before the mean at SS and 0.8 ps at FF, and got one pad; port 1's east leg
got one and port 0's memory leg lost one. No trunk routing before the
signal nets was tried.

Static drop
-----------

``ir/VDD.current.csv`` of run R3 shows where the drop sits. The analysis
draws each partition's current at the middle of its five M6 supply pins,
and the current then ran along the 0.288 um M6 for 5.1 um to the nearest M7
strap, 1.8 mA on each side of each pin: about 13 of the 18.2 mV at lane 2,
and lanes whose middle falls near a strap read 9.7 mV. Bumps, M9 and M8 take
the other 5 mV. Each partition now gets M7 straps of its own at the core
grid's 10.8 um pitch with a VSS and a VDD strap 1.07 um to either side of
its middle, and the core grid's M7 stays off it. The bumps keep their 50 um
pitch.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup at SS, routed / final (ps)
     - Sign-off setup (ps)
     - Shift output hold (ps)
     - Port skew at SS (ps)
     - Drop VDD / VSS
   * - R3
     - before
     - +3.6 / +0.5
     - +0.2
     - -4.8
     - 36.7
     - 2.60% / 2.23%
   * - C1
     - output holds as sign-off, SLVT scan outputs, legs on global routes,
       core M7 at 10.56 um aligned to the partitions
     - -95.1 / -2.7
     - -0.1 (1 endpoint)
     - +18.5
     - 19.8
     - 1.82% / 1.71%
   * - C2
     - C1 without the M7 change
     - +5.6 / +5.6
     - +15.3
     - +16.6
     - 24.4
     - not run
   * - C3, C4
     - C2 with partition M7 straps in the grid stage; C4 repairs setup to
       8 ps in the ECO
     - -191.3 / -4.5 (C3), -3.3 (C4)
     - -7.7 (15 endpoints, C4)
     - +12.0
     - 26.2
     - 2.18% / 1.77%
   * - C5
     - C4 with the partition straps built at the routing stage
     - +13.8 / +13.8
     - +14.5
     - +18.3
     - 25.4
     - 2.18% / 1.77%

Any change to the grid before placement moved the placement (C1 and C3
differ from C2 in 13,279 of 13,851 cell positions), and with it port 0's
memory tree, whose routed skew then cost the paths from ``cb0_data`` through
``u_port0.input_data`` to the primitive check up to 191 ps at the routing
stage. The ECO won most of it back but not all. In C5 the grid stage is as
in C2, so placement and trees match C2 cell for cell, and the routing stage
rips up the grid and builds it again with the partition straps before
global routing.

The worst drop now sits at ``u_port0.u_deskew.u_sram1`` (15.3 mV, 2.18%),
which stands between bumps and draws its current across M8. Lane 2 reads
11.4 mV. The margin to the limit is 0.07% of the supply. Hold buffers at the
top went from 8,827 (R3) to 7,891. A whole sign-off run of C5 is recorded in
the runs table.
