V1: revision 2.1 timed on an extraction with via resistance
============================================================

Revision 2.1 is a metal-only ECO on the routed layouts of release 2.0, so
only the changed nets were extracted anew in the flow. This run reads the
ECO's timing on an OpenROAD extraction that carries the kit's via
resistance, as sign-off's extraction does, and compares it with the flow's
own reading. The result is for reading only: no layout stage and no view
takes it.

The tables below were read on the top's change of run E4, before port 1's
gates moved to group 8 (runs E5 and E6, ``eco_2_1.rst``); the partition's
change is run E1 throughout. ``make eco-via-timing`` ran again on E6, the
release layout, with the hand-off constraints of revision 2.1:

.. list-table:: Run E6, flow's reading against the reading with vias (ps)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Worst changed-net setup at SS
     - 254.5 / 265.5
     - 18.1 / 28.8
   * - Worst changed-net hold at FF
     - 65.5 / 64.5
     - 28.2 / 27.6
   * - Setup at SS
     - 25.2 / 30.7
     - 9.4 / 7.2
   * - Hold at FF
     - 9.6 / 9.9
     - 5.3 / 1.2
   * - Hold at shift FF
     - 9.6 / 9.9
     - 6.1 / -8.0

Flat timing of E6 on the via reading: func setup +8.5 ps at SS, hold +1.2
ps at FF; shift hold +1.0 ps at FF. Its latency check failed as below, by
4.2 to 4.9 ps on core_clk and scan_clk and 9.8 to 11.6 ps on ring_clk. The changed nets on the SPEF of
sign-off's own run S14 read exactly as on the via reading
(``eco_2_1.rst``, Timing of the changed paths).

How to run it
-------------

``make eco-via-timing`` (``flow/common/via_timing.mk``) runs
``scripts/via_timing.tcl`` on each ECO level, the flat timing of the ECO'd
top with the ECO'd partition on both readings, and the resistance check of
``scripts/spef_resistance.py``. ``VIA_LANE_ECO``, ``VIA_TOP_ECO`` and
``VIA_HANDOFF_SDC`` name the folders to read, and default to the build's
own. Every output goes to ``build/via_timing``. The run below pointed them
at the main build's ECO layouts and hand-off constraints, with
``VIA_THREADS=2`` and ``make -j2``. ``make eco-via-selftest`` shows the
session failing on a missing DEF and the resistance check failing on an
extraction without vias.

Each level is read from its ``6_final.def`` with the technology and cell
LEFs (the top also with the SRAM LEF and the ECO'd partition's abstract).
OpenROAD extracts it once as read, without via resistance, and once after
the kit's ``setRC.tcl``, whose ``set_layer_rc -via`` lines write each cut
layer's resistance into the technology (V1 to V3 17.2 ohm, V4 and V5 11.8,
V6 and V7 8.2, V8 6.3 ohm a cut). The session fails if a cut layer has a
resistance before that step or none after it. Both use the kit's
``rcx_patterns.rules``.

Both modes are then timed by the flow's own timer (see ``tools/``) on the
SPEF with vias, with the constraints read in the order of the flow's ECO
stage: the functional constraints with ``SDC_FREE_SCAN_ENABLE=1``, the
partition's ``lane_time_words_from_pin 465``, ``add_shift_mode``, the
parasitics, and at the top ``top_read_constraints``. The same session on the
flow's own SPEF gives every figure of the flow's ``final_timing.rpt`` and
``changed_nets.rpt`` to 0.1 ps, so the differences below are the
extraction's alone. OpenROAD can't time the two modes in one session here.
It takes a mode's constraints only after ``set_mode`` and ``define_scene``,
and the sign-off procedures that the shift constraints call then stop on a
functional clock that the shift mode doesn't know.

Via resistance in the SPEF
--------------------------

``resistance.rpt`` sums the resistors of every net in the three
extractions. The vias more than double the partition's resistance, and the
flow's own SPEF comes out within about 2% of OpenROAD's with vias.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's SPEF
     - OpenROAD, no vias
     - OpenROAD, vias
     - Median net ratio, flow to vias
   * - rxa_lane (17,756 nets)
     - 4,282 kohm
     - 2,041 kohm
     - 4,369 kohm
     - 0.979
   * - ludhiana_rxa (31,574 nets)
     - 12,494 kohm
     - 8,471 kohm
     - 12,652 kohm
     - 0.984

On one changed net of the partition, ``eco_core_limit_next`` (five vias,
VIA12, two VIA23 and two VIA34):

.. code-block:: text

   net                                flow_ohm no_via_ohm    via_ohm
   eco_core_limit_next                   282.3      202.8      286.1
   net350                               1893.0      813.1     1934.7

The flow's extraction therefore already takes via resistance on these
layouts. The flow's place, tree and routing stages source ``setRC.tcl``,
and the ECO databases carry its cut layer values (read back from
``5_spare.odb`` and ``6_final.odb`` of both levels: V1 17.2 ohm to V8 6.3
ohm). The extraction reads them from the database. Setting the values again
before the extraction changed nothing in run L4 for the same reason, so the
statement that the flow's extraction takes no via resistance (Layout record,
runs L3 to L5) does not hold for these databases. The gap between the
readings is small, and what remains of sign-off's difference must come from
elsewhere, such as the coupling capacitance noted for L3.

Worst slack per scene
---------------------

Level sessions, flow's reading and via reading, in ps.

.. list-table::
   :header-rows: 1

   * - Level, scene
     - Setup, flow
     - Setup, vias
     - Hold, flow
     - Hold, vias
   * - rxa_lane, SS
     - 25.2
     - 30.7
     - 27.3
     - 27.7
   * - rxa_lane, FF
     - 142.4
     - 143.2
     - 9.6
     - 9.9
   * - rxa_lane, shift_SS
     - 6051.9
     - 6061.3
     - 27.3
     - 27.7
   * - rxa_lane, shift_FF
     - 6383.0
     - 6385.7
     - 9.6
     - 9.9
   * - ludhiana_rxa, SS
     - 9.4
     - 7.2
     - 11.6
     - 16.4
   * - ludhiana_rxa, FF
     - 150.6
     - 156.6
     - 5.3
     - 1.2
   * - ludhiana_rxa, shift_SS
     - 5221.2
     - 5283.4
     - 11.6
     - 16.4
   * - ludhiana_rxa, shift_FF
     - 5988.6
     - 6006.1
     - 6.1
     - -8.0

The top's shift hold miss at FF is at the receive scan outputs, eight
endpoints from -8.0 ps (``u_lane0`` to ``scan_out[4]``, ``u_lane7`` to
``scan_out[46]``) to -7.3 ps. The source shift constraints count these
outputs from a register near the top's mean scan_clk arrival, which the
vias put about 5 ps later (see the flat timing below). Their window between
shift hold and func setup is known to be thin (Layout record, L1 and L3).
The flat timing on the hand-off constraints, with the latency fixed, reads
+1.0 ps on the same outputs.

Flat timing
-----------

``scripts/flat_timing.tcl`` on the ECO'd top netlist with eight copies of the
ECO'd partition, the hand-off constraints of release 2.0 and both levels'
SPEFs of one reading, in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow
     - Setup, vias
     - Hold, flow
     - Hold, vias
   * - func, SS
     - 9.5
     - 8.5
     - 11.6
     - 16.4
   * - func, FF
     - 169.3
     - 158.5
     - 5.3
     - 1.2
   * - shift, SS
     - 5142.7
     - 5178.5
     - 11.6
     - 16.4
   * - shift, FF
     - 5898.7
     - 5916.9
     - 1.2
     - 1.0

No endpoint misses on either reading, and every register and gate enable is
timed. On the flow's reading the stated latencies of the hand-off
constraints match the flat mean within 1 ps. On the via reading they are
late, so ``make eco-via-timing`` fails on that check:

.. code-block:: text

   FAIL core_clk states 378.3 ps, but the flat mean over 4709 registers and memories of the top is 382.6 ps
   FAIL ring_clk states 318.8 ps, but the flat mean over 290 registers and memories of the top is 330.7 ps
   FAIL scan_clk states 236.3 ps, but the flat mean over 4999 registers and memories of the top is 241.2 ps

Changed nets
------------

Worst slack through each changed net, in ps, flow's reading before the via
reading (``scripts/compare_changed_nets.py`` on the flow's
``changed_nets.rpt`` and ``build/via_timing/LEVEL/changed_nets.rpt``). A
net that no path of the scene crosses reads "-".

rxa_lane
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - setup shift_SS
     - hold shift_SS
     - setup shift_FF
     - hold shift_FF
   * - ``_03391_``
     - 254.5 / 265.5
     - 191.8 / 186.6
     - 467.0 / 471.7
     - 93.7 / 91.2
     - 9266.8 / 9277.8
     - - / -
     - 9479.3 / 9484.0
     - - / -
   * - ``_05742_``
     - 1270.0 / 1277.4
     - 145.1 / 142.4
     - 1565.9 / 1569.7
     - 65.5 / 64.5
     - 6051.9 / 6061.3
     - 180.6 / 177.6
     - 6383.0 / 6385.7
     - 84.0 / 82.6
   * - ``_06816_``
     - 443.3 / 449.8
     - 161.1 / 154.8
     - 586.6 / 589.2
     - 70.9 / 68.1
     - 9214.5 / 9226.1
     - - / -
     - 9446.8 / 9451.9
     - - / -
   * - ``eco_core_limit_next``
     - 443.3 / 449.8
     - 161.1 / 154.8
     - 586.6 / 589.2
     - 70.9 / 68.1
     - 9214.5 / 9226.1
     - - / -
     - 9446.8 / 9451.9
     - - / -
   * - ``eco_core_limit_next_n``
     - 443.3 / 449.8
     - 161.1 / 154.8
     - 586.6 / 589.2
     - 70.9 / 68.1
     - 9214.5 / 9226.1
     - - / -
     - 9446.8 / 9451.9
     - - / -
   * - ``eco_ring_limit_next``
     - 1270.0 / 1277.4
     - 145.1 / 142.4
     - 1565.9 / 1569.7
     - 65.5 / 64.5
     - 6051.9 / 6061.3
     - 180.6 / 177.6
     - 6383.0 / 6385.7
     - 84.0 / 82.6
   * - ``eco_ring_limit_next_n``
     - 1270.0 / 1277.4
     - 145.1 / 142.4
     - 1565.9 / 1569.7
     - 65.5 / 64.5
     - 6051.9 / 6061.3
     - 180.6 / 177.6
     - 6383.0 / 6385.7
     - 84.0 / 82.6
   * - ``net350``
     - 4082.4 / 4093.9
     - 227.5 / 223.0
     - 4463.9 / 4468.5
     - 104.2 / 102.4
     - 8932.4 / 8943.9
     - - / -
     - 9313.9 / 9318.5
     - - / -
   * - ``spare_11_low``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - worst
     - 254.5 / 265.5
     - 145.1 / 142.4
     - 467.0 / 471.7
     - 65.5 / 64.5
     - 6051.9 / 6061.3
     - 180.6 / 177.6
     - 6383.0 / 6385.7
     - 84.0 / 82.6

ludhiana_rxa
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - setup shift_SS
     - hold shift_SS
     - setup shift_FF
     - hold shift_FF
   * - ``_04801_``
     - 192.0 / 200.5
     - 122.5 / 117.9
     - 436.9 / 441.2
     - 51.9 / 49.2
     - 9204.3 / 9212.8
     - 122.5 / 117.9
     - 9449.2 / 9453.5
     - 51.9 / 49.2
   * - ``_04802_``
     - 182.5 / 188.2
     - 130.2 / 127.6
     - 432.1 / 435.2
     - 55.8 / 54.2
     - 9194.8 / 9200.5
     - 130.2 / 127.6
     - 9444.4 / 9447.5
     - 55.8 / 54.2
   * - ``_04803_``
     - 188.4 / 193.6
     - 108.8 / 106.8
     - 435.5 / 438.5
     - 46.9 / 45.5
     - 9200.7 / 9205.9
     - 108.8 / 106.8
     - 9447.8 / 9450.8
     - 46.9 / 45.5
   * - ``_04804_``
     - 194.8 / 201.6
     - 117.6 / 114.0
     - 439.0 / 442.4
     - 49.0 / 47.0
     - 9207.1 / 9213.9
     - 117.6 / 114.0
     - 9451.3 / 9454.7
     - 49.0 / 47.0
   * - ``_04809_``
     - 121.9 / 129.6
     - 120.5 / 118.6
     - 417.4 / 420.7
     - 50.8 / 49.7
     - 9134.2 / 9141.9
     - 120.5 / 118.6
     - 9429.7 / 9433.0
     - 50.8 / 49.7
   * - ``_04810_``
     - 115.2 / 124.8
     - 125.7 / 122.4
     - 414.5 / 418.6
     - 53.3 / 51.5
     - 9127.5 / 9137.1
     - 125.7 / 122.4
     - 9426.8 / 9430.9
     - 53.3 / 51.5
   * - ``_04811_``
     - 110.8 / 119.2
     - 130.1 / 127.4
     - 412.1 / 415.8
     - 56.1 / 54.6
     - 9123.1 / 9131.5
     - 130.1 / 127.4
     - 9424.4 / 9428.1
     - 56.1 / 54.6
   * - ``_04812_``
     - 115.0 / 122.8
     - 119.8 / 117.6
     - 414.6 / 418.0
     - 51.2 / 50.1
     - 9127.3 / 9135.1
     - 119.8 / 117.6
     - 9426.9 / 9430.3
     - 51.2 / 50.1
   * - ``_04869_``
     - 36.2 / 45.7
     - 103.6 / 101.9
     - 337.9 / 340.2
     - 47.1 / 46.3
     - 9048.5 / 9058.0
     - 103.6 / 101.9
     - 9350.2 / 9352.5
     - 47.1 / 46.3
   * - ``_04876_``
     - 112.5 / 119.2
     - 64.6 / 63.3
     - 353.2 / 356.2
     - 30.3 / 29.5
     - 9124.8 / 9131.5
     - 64.6 / 63.3
     - 9365.5 / 9368.5
     - 30.3 / 29.5
   * - ``_04890_``
     - 116.4 / 123.3
     - 121.4 / 119.1
     - 413.2 / 416.7
     - 51.1 / 49.6
     - 9128.7 / 9135.6
     - 121.4 / 119.1
     - 9425.5 / 9429.0
     - 51.1 / 49.6
   * - ``_04898_``
     - 197.5 / 211.5
     - 76.0 / 74.5
     - 436.4 / 445.6
     - 28.2 / 27.6
     - 9209.8 / 9223.8
     - 76.0 / 74.5
     - 9448.7 / 9457.9
     - 28.2 / 27.6
   * - ``_06808_``
     - 182.8 / 190.6
     - 221.9 / 216.1
     - 427.1 / 430.6
     - 97.5 / 95.0
     - 9195.1 / 9202.9
     - - / -
     - 9439.4 / 9442.9
     - - / -
   * - ``_09500_``
     - 147.7 / 155.3
     - 193.6 / 189.1
     - 418.2 / 421.5
     - 84.6 / 82.9
     - 9160.0 / 9167.6
     - - / -
     - 9430.5 / 9433.8
     - - / -
   * - ``_14412_``
     - 92.2 / 98.1
     - 179.5 / 175.8
     - 392.1 / 394.9
     - 80.6 / 79.0
     - 9104.5 / 9110.4
     - - / -
     - 9404.4 / 9407.2
     - - / -
   * - ``_14531_``
     - 247.5 / 258.1
     - 159.4 / 150.2
     - 486.7 / 492.7
     - 58.3 / 52.0
     - 9259.8 / 9270.4
     - - / -
     - 9499.0 / 9505.0
     - - / -
   * - ``_14552_``
     - 98.5 / 115.4
     - 288.9 / 279.4
     - 388.6 / 396.0
     - 134.4 / 130.0
     - 9110.8 / 9127.7
     - - / -
     - 9400.9 / 9408.3
     - - / -
   * - ``_14779_``
     - 37.4 / 45.5
     - 209.8 / 206.6
     - 368.2 / 372.0
     - 93.5 / 92.1
     - 9049.7 / 9057.8
     - - / -
     - 9380.5 / 9384.3
     - - / -
   * - ``_14828_``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``eco_port0_counted``
     - 427.7 / 435.4
     - 161.1 / 154.7
     - 564.1 / 567.1
     - 68.6 / 65.9
     - 9440.0 / 9447.7
     - - / -
     - 9576.4 / 9579.4
     - - / -
   * - ``eco_port0_error_counted``
     - 433.9 / 438.6
     - 169.8 / 165.8
     - 568.3 / 570.4
     - 74.6 / 72.7
     - 9446.2 / 9450.9
     - - / -
     - 9580.6 / 9582.7
     - - / -
   * - ``eco_port0_error_next``
     - 121.0 / 128.3
     - 161.1 / 154.7
     - 406.1 / 409.4
     - 68.6 / 65.9
     - 9133.3 / 9140.6
     - - / -
     - 9418.4 / 9421.7
     - - / -
   * - ``eco_port0_held``
     - 188.9 / 205.6
     - 246.4 / 236.0
     - 459.8 / 466.9
     - 113.6 / 109.0
     - 9201.2 / 9217.9
     - - / -
     - 9472.1 / 9479.2
     - - / -
   * - ``eco_port0_lost01``
     - 69.8 / 81.5
     - 206.2 / 200.6
     - 400.3 / 406.4
     - 93.6 / 91.2
     - 9082.1 / 9093.8
     - - / -
     - 9412.6 / 9418.7
     - - / -
   * - ``eco_port0_lost23``
     - 100.5 / 110.4
     - 192.7 / 187.3
     - 414.4 / 418.6
     - 87.8 / 85.4
     - 9112.8 / 9122.7
     - - / -
     - 9426.7 / 9430.9
     - - / -
   * - ``eco_port0_lost23_n``
     - 100.5 / 110.4
     - 192.7 / 187.3
     - 414.4 / 418.6
     - 87.8 / 85.4
     - 9112.8 / 9122.7
     - - / -
     - 9426.7 / 9430.9
     - - / -
   * - ``eco_port0_lost_n``
     - 69.8 / 81.5
     - 192.7 / 187.3
     - 400.3 / 406.4
     - 87.8 / 85.4
     - 9082.1 / 9093.8
     - - / -
     - 9412.6 / 9418.7
     - - / -
   * - ``eco_port0_lost_next``
     - 69.8 / 81.5
     - 163.8 / 155.0
     - 400.3 / 406.4
     - 63.1 / 58.4
     - 9082.1 / 9093.8
     - - / -
     - 9412.6 / 9418.7
     - - / -
   * - ``eco_port0_open``
     - 210.2 / 223.0
     - 163.8 / 155.0
     - 442.4 / 450.2
     - 63.1 / 58.4
     - 9222.5 / 9235.3
     - - / -
     - 9454.7 / 9462.5
     - - / -
   * - ``eco_port0_reset``
     - 210.2 / 223.0
     - 261.5 / 249.3
     - 442.4 / 450.2
     - 123.8 / 116.2
     - 9222.5 / 9235.3
     - - / -
     - 9454.7 / 9462.5
     - - / -
   * - ``eco_port0_taken_n``
     - 188.9 / 205.6
     - 163.8 / 155.0
     - 442.4 / 450.2
     - 63.1 / 58.4
     - 9201.2 / 9217.9
     - - / -
     - 9454.7 / 9462.5
     - - / -
   * - ``eco_port1_counted``
     - 300.3 / 298.7
     - 230.9 / 226.8
     - 507.7 / 506.7
     - 102.2 / 100.7
     - 9312.6 / 9311.0
     - - / -
     - 9520.0 / 9519.0
     - - / -
   * - ``eco_port1_error_counted``
     - 337.6 / 342.9
     - 230.9 / 226.8
     - 529.6 / 531.4
     - 102.2 / 100.7
     - 9349.9 / 9355.2
     - - / -
     - 9541.9 / 9543.7
     - - / -
   * - ``eco_port1_error_next``
     - 50.6 / 60.1
     - 214.0 / 210.3
     - 379.9 / 387.1
     - 94.4 / 92.9
     - 9062.9 / 9072.4
     - - / -
     - 9392.2 / 9399.4
     - - / -
   * - ``eco_port1_held``
     - 285.0 / 293.7
     - 199.9 / 195.3
     - 500.5 / 504.0
     - 97.8 / 95.6
     - 9297.3 / 9306.0
     - - / -
     - 9512.8 / 9516.3
     - - / -
   * - ``eco_port1_lost01``
     - 98.5 / 115.4
     - 197.0 / 187.4
     - 388.6 / 396.0
     - 81.6 / 75.8
     - 9110.8 / 9127.7
     - - / -
     - 9400.9 / 9408.3
     - - / -
   * - ``eco_port1_lost23``
     - 261.6 / 275.2
     - 182.5 / 171.6
     - 488.7 / 496.7
     - 75.0 / 68.1
     - 9273.9 / 9287.5
     - - / -
     - 9501.0 / 9509.0
     - - / -
   * - ``eco_port1_lost23_n``
     - 261.6 / 275.2
     - 182.5 / 171.6
     - 488.7 / 496.7
     - 75.0 / 68.1
     - 9273.9 / 9287.5
     - - / -
     - 9501.0 / 9509.0
     - - / -
   * - ``eco_port1_lost_n``
     - 98.5 / 115.4
     - 182.5 / 171.6
     - 388.6 / 396.0
     - 75.0 / 68.1
     - 9110.8 / 9127.7
     - - / -
     - 9400.9 / 9408.3
     - - / -
   * - ``eco_port1_lost_next``
     - 32.9 / 48.5
     - 172.8 / 164.8
     - 340.8 / 350.0
     - 69.4 / 63.7
     - 9045.2 / 9060.8
     - - / -
     - 9353.1 / 9362.3
     - - / -
   * - ``eco_port1_open``
     - 32.9 / 48.5
     - 172.8 / 164.8
     - 340.8 / 350.0
     - 69.4 / 63.7
     - 9045.2 / 9060.8
     - - / -
     - 9353.1 / 9362.3
     - - / -
   * - ``eco_port1_reset``
     - 32.9 / 48.5
     - 400.9 / 386.9
     - 340.8 / 350.0
     - 208.3 / 199.4
     - 9045.2 / 9060.8
     - - / -
     - 9353.1 / 9362.3
     - - / -
   * - ``eco_port1_taken_n``
     - 32.9 / 48.5
     - 172.8 / 164.8
     - 340.8 / 350.0
     - 69.4 / 63.7
     - 9045.2 / 9060.8
     - - / -
     - 9353.1 / 9362.3
     - - / -
   * - ``net10397``
     - 169.4 / 178.6
     - 260.8 / 250.9
     - 440.9 / 446.4
     - 107.0 / 101.2
     - 9181.7 / 9190.9
     - - / -
     - 9453.2 / 9458.7
     - - / -
   * - ``net10460``
     - 32.9 / 48.5
     - 254.7 / 245.0
     - 340.8 / 350.0
     - 135.6 / 128.7
     - 9045.2 / 9060.8
     - - / -
     - 9353.1 / 9362.3
     - - / -
   * - ``net10555``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``net23062``
     - 142.8 / 149.2
     - 275.0 / 270.4
     - 428.1 / 430.7
     - 115.4 / 112.7
     - 9155.1 / 9161.5
     - - / -
     - 9440.4 / 9443.0
     - - / -
   * - ``net5788``
     - 166.2 / 177.5
     - 208.2 / 199.9
     - 413.5 / 420.7
     - 101.1 / 95.1
     - 9178.5 / 9189.8
     - - / -
     - 9425.8 / 9433.0
     - - / -
   * - ``net5840``
     - 269.9 / 281.8
     - 138.7 / 130.1
     - 493.5 / 500.6
     - 51.5 / 45.9
     - 9282.2 / 9294.1
     - - / -
     - 9505.8 / 9512.9
     - - / -
   * - ``net5841``
     - 261.6 / 275.2
     - 147.7 / 138.5
     - 488.7 / 496.7
     - 54.7 / 48.9
     - 9273.9 / 9287.5
     - - / -
     - 9501.0 / 9509.0
     - - / -
   * - ``net5846``
     - 100.5 / 110.4
     - 307.6 / 300.5
     - 414.4 / 418.6
     - 129.5 / 126.0
     - 9112.8 / 9122.7
     - - / -
     - 9426.7 / 9430.9
     - - / -
   * - ``net5852``
     - 69.8 / 81.5
     - 331.1 / 321.7
     - 400.3 / 406.4
     - 137.5 / 132.8
     - 9082.1 / 9093.8
     - - / -
     - 9412.6 / 9418.7
     - - / -
   * - ``net790``
     - 114.1 / 121.8
     - 116.7 / 111.8
     - 379.7 / 382.8
     - 40.8 / 38.1
     - 9126.4 / 9134.1
     - 209.7 / 202.5
     - 9392.0 / 9395.1
     - 79.9 / 76.1
   * - ``net791``
     - 43.5 / 54.2
     - 97.5 / 92.6
     - 369.6 / 374.3
     - 32.6 / 28.7
     - 9055.8 / 9066.5
     - 188.5 / 182.4
     - 9381.9 / 9386.6
     - 74.3 / 69.9
   * - ``scan_output_23``
     - 427.7 / 435.4
     - 125.8 / 121.0
     - 564.1 / 567.1
     - 47.3 / 45.1
     - 9440.0 / 9447.7
     - 125.8 / 121.0
     - 9576.4 / 9579.4
     - 47.3 / 45.1
   * - ``scan_output_4``
     - 300.3 / 298.7
     - 248.6 / 247.2
     - 507.7 / 506.7
     - 105.8 / 104.6
     - 9312.6 / 9311.0
     - 248.6 / 247.2
     - 9520.0 / 9519.0
     - 105.8 / 104.6
   * - ``spare_16_high``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``spare_16_low``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``spare_20_high``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``spare_20_low``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``spare_3_high``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``spare_4_high``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``spare_4_low``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``spare_8_high``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``spare_8_low``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``spare_9_high``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``spare_9_low``
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
     - - / -
   * - worst
     - 32.9 / 45.5
     - 64.6 / 63.3
     - 337.9 / 340.2
     - 28.2 / 27.6
     - 9045.2 / 9057.8
     - 64.6 / 63.3
     - 9350.2 / 9352.5
     - 28.2 / 27.6

Every changed net meets timing on both readings. The worst changed-net
setup rises from 254.5 to 265.5 ps in the partition and from 32.9 to
45.5 ps at the top, and the worst changed-net hold falls from 65.5 to
64.5 ps and from 28.2 to 27.6 ps.

What was not checked
--------------------

* The via reading was not compared with sign-off's own extraction or
  timing of revision 2.1, so whether the remaining gap to sign-off is
  capacitance was not measured.
* The flat runs use the hand-off constraints of release 2.0, because no
  hand-off of revision 2.1 was built. Their latency check fails on the via
  reading by 4.3 to 11.9 ps, and the port budgets were not written again on
  it.
* The changed nets were timed by the flow's timer on OpenROAD's extraction.
  OpenROAD's own timer was run only on the partition, one mode a session,
  where it read setup 31.7 ps at SS and hold 9.3 ps at FF, near the table
  above. The top's shift mode can't be timed by it (see How to run it).
