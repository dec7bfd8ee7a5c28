R3: sign-off runs on the routed top
===================================

The routed top of run R2 was taken through whole runs of the sign-off
command (``signoff run signoff/ludhiana_rxa.toml``), with the partition's
routed views as its macro. Each run's failures were read, fixed in the flow,
and the top rebuilt (``make top top-finish``) for the next run.

First run
---------

25 min 35 s at -j 8. Four checks failed::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 522 ports meet logic with no buffer or pad between:
        ring_rst_n, rx_data0[0], ...
  FAIL  slack        35 of 36 items passed
        fail output_hold/shift/FF: -0.000376 ns (at least 0),
        u_lane7/scan_out[4] to scan_out[46]; 3 of 1158 endpoints miss
  FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 99.208 ps (at most 60),
        u_port0.u_deskew.read_data[231]$_DFF_P_/CLK; 27 of 4755 pins over
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 6.0743 % (at most 2.25), 42.5 mV at
        u_port0.u_deskew.u_sram1.u_mem (184.444, 69.408)

* Port buffers: the receive pins went straight to the partitions, which stood
  0.96 um above the south edge with no row under them. The partitions now
  stand 2.688 um up, leaving four rows, and every input gets a port buffer
  after global placement. At 2.112 um the row cut around the partitions took
  the rows under them too. With rows under the partitions, the core grid's
  M5 straps ended on the partitions' receive pins, so the grid now keeps out
  of the halo on every side of a partition, and the east pins spread over
  the whole east edge, because held to the band they overflowed where it
  meets the strip beside lane 7.
* Clock slew: each SRAM clock pin hung straight on a register leaf net. Each
  now has a buffer of its own on that net.
* IR drop: the SRAM clusters, 16 mW in about 60 x 34 um, stand up to 25 um
  from the nearest bump, and the current crosses that distance on M8 and M9,
  whose resistance sign-off takes from the kit. The mesh straps went from
  1.6 um every 21.6 um (M8) and 25 um (M9) to 2 um, the kit's widest, every
  10.8 and 12.5 um. The second run read 3.42% (VDD) and 2.91% (VSS); the
  straps now stand every 7.2 um on M8 and 6.25 um on M9.
* Hold at the receive-chain scan outputs: see run R2. It stands in
  ``signoff/pending``.

Second run
----------

Stopped after its IR result, since the mesh changed again. Electrical and
clocks passed, slack failed only on the receive-chain scan outputs
(-4.5 ps at FF, 8 of 1,158 endpoints), and IR read 3.42% and 2.91%.

Third and fourth runs
---------------------

The third run read 2.95% (VDD) and 2.41% (VSS) of drop, now at the
partitions' supply pins between bumps, and a port skew of 36.7 ps at port 0's
MAC output registers (limit 35.45 ps)::

  FAIL  clocks       12 of 13 items passed
        fail port_skew/func/SS/core_clk: 0.036692 ns (at most 0.03545),
        u_port0.mac_data[223]$_SDFF_PP0_/CLK at 0.3389, mean 0.3756

A bump's pad covers about 16 um, so it lands on three M9 straps of its rail;
nine feed points now stand for each bump. Three trials followed and none was
kept:

* Pads on port 0's east leg after routing (in the ECO stage) brought its
  registers to the mean, but took setup at the MAC outputs to -6.6 ps.
* M7 straps every 5.4 um over the whole top left 3 gcell edges overflowing.
* M8 straps every 5.4 um left 34 router markers.

The fourth run, recorded with ``--record`` (24 min 36 s at -j 8), ends::

  OPEN  slack        35 of 36 items passed
        fail output_hold/shift/FF: -0.004763 ns, 8 of 1158 endpoints miss
  OPEN  clocks       12 of 13 items passed
        fail port_skew/func/SS/core_clk: 0.036692 ns (at most 0.03545)
  OPEN  ir           1 of 2 items passed
        fail drop/VDD: 2.5979 % (at most 2.25), 18.2 mV at u_lane2
  SIGNOFF OPEN ludhiana_rxa (not signed off): 26 passed; open: ir, slack, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 4
   * - setup, worst (ps)
     - +15.4
     - +0.2
   * - hold, worst (ps)
     - -0.4 (shift)
     - -4.8 (shift)
   * - IR drop VDD / VSS
     - 6.07% / 4.99%
     - 2.60% / 2.23%
   * - ports without a buffer
     - 522
     - 0
   * - clock pins over 60 ps of slew at TT
     - 27
     - 0
   * - power (mW)
     - 224.0
     - 223.8

DRC, LVS, routing, equivalence, crossings, bench, coverage (100% of lines,
99.5% of branches), gate-level simulation, power and mutants passed in both.
What was not done: the IR drop, the port skew and the scan output hold stay
open; no flat IR analysis of partition and top together was run, so the
partition's 0.71% comes on top of the top's figure.
