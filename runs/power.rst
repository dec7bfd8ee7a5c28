PW1: the partition's power by unit
==================================

The lane partition of release 1.4 draws 12.598 mW at TT on the workload
run (``+test=workload +seed=1`` of the top-level testbench, lane 0). The
figure and the per-instance table below come from release run S10, whose
partition layout is that of run S8 byte for byte. Sign-off takes the
run's activity from Verilator, with the partition's routed netlist in every
lane, and the partition's configuration sets no power window, so the power
is an average over the whole run of 5,790 ns, the reset included.

PW1 splits that power by unit and measures how much of the run the lane
spends outside the hunt, which is the time in which the marker search does
no useful work. The two together give the saving available from stopping
the search outside the hunt, and from it the power goals of release 2.0.

Power by unit
-------------

You run the split with ``make power-split``. It reads the run's
``power/instances.tsv`` and ``report.json`` and the routed netlist of the
same layout, and writes ``build/power/power_by_unit.csv``. The defaults are
this build's own sign-off run and layout. For PW1 they were pointed at
S10's folders in the release build of ``7e79788`` with ``POWER_RUN`` and
``POWER_NETLIST``.

.. list-table:: rxa_lane at TT, workload run, layout of S8 (run S10)
   :header-rows: 1

   * - Unit
     - Cells
     - Power (mW)
     - Share
   * - Marker search
     - 9,619
     - 7.0225
     - 55.74%
   * - Capture FIFO
     - 2,806
     - 1.4777
     - 11.73%
   * - Slip window
     - 966
     - 0.9237
     - 7.33%
   * - Lock machine
     - 581
     - 0.3759
     - 2.98%
   * - Counters
     - 287
     - 0.0848
     - 0.67%
   * - Ring node
     - 880
     - 0.2011
     - 1.60%
   * - Reset synchronizers
     - 21
     - 0.0096
     - 0.08%
   * - Clock tree
     - 107
     - 2.5028
     - 19.87%
   * - Fill, decap and tap cells
     - 15,079
     - 0
     - 0
   * - Total
     - 30,346
     - 12.5980
     - 100%

The units add up to the table's total exactly (the script sums the
table's figures as decimals), and the total matches the run's
``power_mw`` of 12.598002 mW.

Only the registers keep their unit in their names. The rest of the
partition is flat, and the script gives each flat cell a unit from the
netlist:

.. list-table:: How the cells were attributed
   :header-rows: 1

   * - Rule
     - Cells
     - Power (mW)
   * - Unit prefix in the instance name (every register)
     - 3,120
     - 6.2814
   * - Clock buffer (``clkbuf_*``) or clock gate
     - 107
     - 2.5028
   * - Unit of the registers it drives directly
     - 3,108
     - 0.6881
   * - Unit of the registers it reaches through other flat cells
     - 8,700
     - 3.0469
   * - Unit of the registers that drive it (cones that reach only output
       ports, such as the ``output*`` buffers)
     - 232
     - 0.0789
   * - Fill, decap or tap cell, not in the netlist, at 0 W
     - 15,079
     - 0

A flat cell is traced forward level by level, and the first level that
reaches registers decides. Where that level reaches registers of more than
one unit, the unit with the most load pins takes the cell. That happened
to 122 cells with 0.0371 mW, so the split is good to about 0.04 mW. The
``scan_en`` input buffer reaches every unit's flops and went to the search,
at 0.13 nW because scan is idle in the workload. The partition has no
clock gate cell, and no clock pin is driven by anything but a clock buffer.
The clock tree's 2.5028 mW is sign-off's own ``clock_power_mw``.

``make power-selftest`` runs the script on two bad inputs from
``tests/cases`` and requires it to fail on both. Both failed as required:

.. code-block:: text

   power by unit: FAIL: instance u_marker_search.spare_probe (BUFx2_ASAP7_75t_R, 3.001e-6 W) is not in the netlist and cannot be attributed
   power by unit: FAIL: table total 0.012598002445387928434369275 W differs from the report's power_mw (0.0125 W)

Share outside the hunt
----------------------

``make hunt-share`` compiles the probe ``tests/power/hunt_share.sv`` beside
the top-level testbench, bound into it, and counts the rising edges of each
lane's core clock with ``lane_hunt`` at 0 (lock machine in CONFIRM or
LOCK). It counts from the end of the lock machine's first reset and over
the whole run, and checks in every counted cycle that ``lane_hunt`` is 0
exactly when CONFIRM or LOCK holds (no cycle disagreed). The run goes
through the simulator and then through Verilator, built as sign-off builds
the activity run. Only the Verilator run repeats sign-off's stimulus: its
log matches that of S10's activity run line for line (port 0 aligned at
word 906100, port 1 at 409020, 4162 and 4022 beats, the end at 5.790 us).

.. list-table:: Cycles outside the hunt, Verilator, workload run
   :header-rows: 1

   * - Lane
     - From the end of reset (19.497 ns)
     - Share
     - Whole run
     - Share
   * - 0 (the partition's power)
     - 7,576 of 8,139
     - 0.93083
     - 7,577 of 8,165
     - 0.92799
   * - All eight
     - 60,272 of 65,112
     - 0.92567
     - 60,280 of 65,320
     - 0.92284

Lane 0's share over the whole run matches sign-off's activity, which
gives ``lane_hunt`` a high time of 0.0720021 of the run (1 - 0.07200 =
0.92800). The lock machine is reset a second time during the run when the
testbench programs the marker spacing. Its 17 cycles in that reset stay
in the count, mostly with ``lane_hunt`` at its reset value of 1. The few cycles before the first reset differ between
the two columns because Verilator starts the registers at random values.

The simulator draws the testbench's random stimulus differently, so its
run of the same plusargs is another run (ports aligned at other words, end
at 5.960 us). There lane 0 gave 0.93782 from the end of reset and all eight
lanes 0.92492. These figures were not used.

Saving and goals
----------------

The saving available is the search's power times lane 0's share outside
the hunt. Both shares are given, because the power is averaged over the
whole run while the hunt share from the end of reset is the larger.

.. list-table:: Saving available, TT, workload run
   :header-rows: 1

   * - Share taken
     - Share
     - Saving (mW)
     - 80% of it (mW)
     - 12.60 mW less that
   * - Lane 0, from the end of reset
     - 0.93083
     - 6.5367
     - 5.2294
     - 7.3706
   * - Lane 0, whole run
     - 0.92799
     - 6.5168
     - 5.2134
     - 7.3866

The partition's goal was set at 7.37 mW, 12.60 - 7.37 = 5.23 mW below the
1.4 figure. That is the 80% bar of the larger saving rounded down to
0.01 mW, so the goal asks for at least 80% of the saving whichever share
is taken (80.01% and 80.25%). No more was asked, because stopping the
search leaves its leakage and the logic that stops it, and the saving
assumes a search that draws nothing outside the hunt.

The top counts each lane with the power of the lane's own run, so its goal
is 218.6 - 8 x 5.23 = 176.76 mW.

.. list-table:: Goals on ``power_mw`` for release 2.0
   :header-rows: 1

   * - Configuration
     - Release 1.4
     - Goal
   * - ``signoff/rxa_lane.toml``
     - 12.598 mW (S8, S10)
     - 7.37 mW
   * - ``signoff/ludhiana_rxa.toml``
     - 218.6 mW (changed top, S8)
     - 176.76 mW

Both configurations pass ``signoff validate``. No sign-off run has judged
the goals yet, and the 1.4 layouts would fail them. The split of
the flat logic by the registers that it reaches is an estimate, and it was
not compared with a hierarchical synthesis. Run PW2 repeats the split and
the share on the 2.0 layout with the same two targets.

PW2: the partition's power by unit at revision 2.0
==================================================

PW2 repeats the split on the revision 2.0 partition (layout L6, recorded
sign-off run S11), with the search idle outside the hunt, its three stage
clock gates and the twelve spare groups. The run, the workload and the
corner are PW1's. The spare cells have a unit of their own.

.. list-table:: rxa_lane at TT, workload run, release 1.4 (PW1) and revision 2.0 (PW2)
   :header-rows: 1

   * - Unit
     - PW1 (mW)
     - PW2 (mW)
     - PW2 cells
   * - Marker search
     - 7.0225
     - 0.6001
     - 9,912
   * - Capture FIFO
     - 1.4777
     - 1.4528
     - 2,937
   * - Slip window
     - 0.9237
     - 0.8827
     - 993
   * - Lock machine
     - 0.3759
     - 0.4506
     - 646
   * - Counters
     - 0.0848
     - 0.0858
     - 281
   * - Ring node
     - 0.2011
     - 0.2004
     - 888
   * - Reset synchronizers
     - 0.0096
     - 0.0096
     - 20
   * - Spare cells
     - 
     - 0.0423
     - 188
   * - Clock tree
     - 2.5028
     - 1.2087
     - 131
   * - Total
     - 12.5980
     - 4.9329
     - 30,428

The search draws 6.42 mW less, 98% of the 6.54 mW that PW1 found
available, and the clock tree 1.29 mW less, because the gated stages'
leaves stop with the search. The lock machine gains 0.07 mW for the
enable's logic. The partition's 4.93 mW meets its goal of 7.37 mW, and
sign-off's goals check passes (run S11). The top's goal of 176.76 mW is
judged in the same run.

On the release layout L10 (recorded run S12) the partition's setup ECO
swapped 294 cells of the search's and other register paths to SLVT. ``make
power-split`` on S12 gives the search 0.6044 mW (0.6001 on L6) and every
other unit as on L6 to 0.1 uW; the partition draws 4.9372 mW and the top
158.24 mW (158.18 on L6), and both goals pass.

``make hunt-share`` on the revision 2.0 RTL gives lane 0 the same 7,576 of
8,139 cycles outside the hunt from the end of reset (0.93083), and all
lanes 60,272 of 65,112, cycle for cycle PW1's counts, as it must with
nothing changed at the pins.
