SKEW: a functional ECO on the routed top of release 1.2
=======================================================

Release 1.3 adds the read-only register SKEW to each port node (0x83 +
16p): the lane skew of the port's last alignment in [6:0] and the largest
since the core reset in [14:8] (specification, section Counters and ring
node). The partition does not change, and the top is not built again: the
change is made as an ECO on the routed top of release 1.2, by make, from
committed files.

The change
----------

The RTL difference stands in ``eco/skew.patch``, which ``make eco-src``
applies to a copy of ``rtl/``, ``model/`` and ``tb/`` under
``build/eco/src``. In the port's deskew the write pointers are copied every
cycle, so that the copy holds the pointers of the aligning cycle one cycle
later; their highest and lowest are then taken through a balanced tree of
comparisons, their difference a cycle after that, and the skew is published
with the new maximum in the third cycle after alignment. The port's status
shadow grows from 41 to 55 bits and the port node decodes register 3.

The first version of the patch took the difference of the highest and
lowest pointer in the aligning cycle itself. On placement estimates it
missed setup at SS by 902.8 ps, through 17 levels of comparison and
subtraction; a second version that captured the pointers under the
alignment decision missed by 331.6 ps, on the decision's fan-out to 28
flops. Both were changed before any layout was kept.

Method
------

Each stage is a make target and saves its database; ``make eco-finish``
runs them all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``eco-synth``
     - ``tools/synth.tcl``
     - synthesizes the patched RTL with release 1.2's settings (14,709
       cells, 188 registers more than 1.2)
   * - patch
     - ``scripts/eco_cones.py``
     - evaluates every register input, gate enable, macro input and output
       port of the new netlist and of the routed 1.2 netlist on 65,536
       random vectors of the registers, macros and ports that both share;
       writes the fan-in cones of the changed and new registers as a patch
   * - ``eco-place``
     - ``flow/ludhiana_rxa/eco_place.tcl``
     - creates the cone cells and scan flops, joins each cut net where its
       buffered copy passes nearest, places each new cell by its anchors
       with every release cell locked, clocks each new flop from the leaf
       net of the nearest release flop of its clock (four new flops a leaf
       at most) and stitches it after that flop in its chain, reconnects the
       changed registers, removes the cells that then drive nothing, and
       repairs setup and hold toward the new and changed registers alone
   * - ``eco-route-skew``
     - ``flow/ludhiana_rxa/eco_route.tcl``
     - routes the touched nets with every other net held as special wiring
       and splices their wires into the start DEF (run RT1,
       ``eco_route.rst``); held nets that run on M1 or M2 over a new cell
       are released and routed again
   * - ``eco-hold``
     - ``flow/ludhiana_rxa/eco_hold.tcl``
     - puts a hold cell in front of each end of the whole design that
       misses hold on the extracted wires, and routes its nets the same way
   * - ``eco-final``
     - ``flow/ludhiana_rxa/eco_final.tcl``
     - extracts, swaps cells of failing paths through touched nets to their
       SLVT twins (same footprint and pins), checks every path through a
       touched net and every path of the design in both modes at SS and FF
   * - ``eco-finish``
     - ``flow/ludhiana_rxa/views.tcl``, ``flow/common/gds.py``
     - GDS with the partitions' GDS of 1.2, and the hand-off views

Start
-----

Run K0 rebuilt release 1.2 from a clean clone of commit ``7dd3788`` with
``make top-finish`` in 4 min 2 s. Its routed DEF equals run S5's byte for
byte (``6_final.def``, md5 ``423ec45aa5fa...``), as do the
partition's DEF and GDS and the top's netlist. The ECO starts from this
database; ``make signoff-1.2`` signs it off as at 1.2.

Runs
----

Each run below changed the method; the figures are the stages' own, on
placement estimates before routing and on the extracted wires after.

.. list-table::
   :header-rows: 1

   * - Run
     - What was seen
     - Cause
     - What changed
   * - K1
     - setup -902.8 ps at SS into the skew register, on placement estimates
     - the whole comparison and difference in the aligning cycle
     - the pointers copied every cycle, the comparison in a balanced tree
       and the difference a cycle apart (patch)
   * - K2
     - 231 buffers from repair, new cells up to 25 um from their loads
     - new cells started at one common point and a cluster of them settled
       slowly by its anchors
     - each cell starts at its own anchors, which weigh four times a
       neighbour; fill cleared within 25 um
   * - K3
     - the router stopped with no access to 37 pins of new cells (DRT-0073)
     - held M2 wires over the new cells
     - held nets that run on M1 or M2 over a new cell are released and
       routed again
   * - K4
     - setup -63.7 ps at SS on a release path from the core reset
     - hold cells in front of release pins, from hold repair on placement
       estimates toward release ends
     - the repairs of the placement stage see only new and changed
       registers and chain successors
   * - K5
     - 66 new flops on one leaf net, 84 ps clock slew at SS
     - each new flop took the leaf of its nearest release flop
     - four new flops a leaf at most
   * - K6
     - sign-off setup -61.6 ps at SS into a new flop's SI
     - a new flop took the far end of its neighbour's buffered chain hop,
       and scan_en held at 0 hid the scan inputs from the stage's timing
     - the new flop takes the neighbour's QN and drives the old hop; the
       stages leave scan_en free as the release's flow does
   * - K7
     - sign-off equiv and rtl: 285 registers' next states differ
     - a chain hop whose first buffer also fed functional loads was moved
       to the new flop
     - a hop moves only when its buffers feed scan inputs alone; the proof
       runs in ``make eco-equiv`` after every ECO
   * - K8
     - sign-off setup -45.0 ps at SS on a release path; grid check: 1,094
       supply pins on no net
     - a hold cell on the port enable's buffer tree took release loads with
       it; the layout read from DEF carried no global connection rules
     - hold cells on new nets only, release ends mended after routing by
       the hold stage; the supply rules given again
   * - K9
     - sign-off setup -38.7 ps at SS on new paths that the stage read as
       +9.7 ps
     - the final DEF was the spliced DEF from before the SLVT swaps
     - the swapped masters written into the DEF's components

Result
------

The figures of the stages on the final layout (run K9, at commit
``915ee6f`` and later; the layout has not changed since):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Registers compared
     - 9,551 ends: 9,335 unchanged, 28 changed (the ring read registers
       ``ring_out_data[14:8]`` and ``[6:0]`` of both port nodes), 188 new
   * - Cells added
     - 1,156: 892 cone cells, 188 scan flops, 44 buffers from repair, 32
       hold cells; fill aside
   * - Cells removed
     - 58, the old read logic of the changed registers
   * - Cells swapped to SLVT
     - 26, 10 of them release cells on touched paths
   * - Release cells moved
     - 0
   * - Nets routed again
     - 2,355: the 1,625 whose pins changed and 730 held nets released over
       new cells; 31,048 held nets byte for byte those of 1.2
   * - Clock nets
     - 48 of 282 differ, all leaf nets that took new flops; the 46 trunk
       and stage nets of the core_clk trunk are byte for byte those of 1.2
   * - Router markers, antenna violations, nets without wires
     - 0, 0, 0
   * - Hold cells after routing
     - 0 needed
   * - Setup at SS through touched nets
     - +9.7 ps over 7,585 ends (+160.8 ps at FF)
   * - Hold at FF through touched nets
     - +5.3 ps over 7,213 ends (shift +8.6 ps)
   * - Whole design, the stage's timer
     - setup +3.9 ps at SS, hold +3.8 ps at FF and +0.6 ps at SS
   * - Stage times on 4 to 6 threads
     - synthesis 8 s, patch 11 s, placement 25 s, routing 45 s, hold stage
       and second routing 45 s, final 25 s
   * - Equivalence (``make eco-equiv``)
     - the changed netlist equals the patched RTL
   * - Scan shift (``make scan-sim-eco``)
     - all 56 chains, with the ECO's 160 core_clk flops in chains 48 to 54
       and its 28 ring_clk flops in chain 55

A partial run of the sign-off command on this layout (every layout and
logic check; bench, coverage and mutants left to the whole runs) passed
them all, and the recorded whole run S6 (``release.rst``) ended SIGNOFF PASS
with 30 checks: setup +16.2 ps at SS and hold +0.9 ps at FF, both on
release paths (hold from ``u_port0.transcode_data[1]`` to
``u_port0.transit_data[1]``, whose flops sit on leaf nets that took new
flops), static drop 1.902%, clock skew 75.3 ps. The frozen check gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - cells_added
     - 1,156
     - at most 1,300, the estimate set in the configuration before its
       first run
   * - cells_removed
     - 58
     - the cells under ``except``
   * - cells_resized
     - 13
     - release cells on touched paths only
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 1,886
     - recorded

The stage routed 2,355 nets again; the comparison of its DEF with 1.2's
finds 1,888 whose wires or pins differ (58 of them removed), so the rest
came out as they were.

.. image:: ludhiana_rxa_eco.png
   :width: 100%

.. image:: ludhiana_rxa_eco_zoom.png
   :width: 100%

The changed top, with the ECO's cells in red (``make eco-picture``); the
second picture shows the band between the two ports' SRAMs, which holds
them all.

K10 and K11: hold on the paths of moved flops
---------------------------------------------

Each new flop hangs on the leaf net of a release flop of its clock, so the
48 leaf nets that took new flops carry 1,506 flops (188 of them new) whose
clock arrival moved by the added load. In K9 the hold stage counted a path
as its own only where it missed hold, and the final stage judged only paths
through touched nets. Sign-off then read +0.9 ps at FF from
``u_port0.transcode_data[1]`` to ``u_port0.transit_data[1]`` (+2.0 ps at
1.2), and flat timing +0.6 ps at SS into the SI of
``u_port1.u_deskew.band_phase[2]`` (+6.2 ps at 1.2).

Both stages now count every flop on such a leaf net as touched, and every
path that starts or ends on one. The hold stage pads those paths with hold
cells on new nets, every release cell locked, and the final stage swaps and
reports on them as on paths through touched nets.

K10 padded every such path to 8 ps in the stage's own timer (9 cells).
Sign-off hold at FF in func came to +3.3 ps, but shift at FF read +3.7 ps
from ``scan_in[52]`` to the SI of ``u_port0.input_data[2]``, a moved flop,
against +5.4 ps at 1.2. The stage's timer read the same path at +11.8 ps:

.. code-block:: text

   sign-off  reference u_port1.u_deskew.read_data[50]/CLK  216.0 ps
             input_data[2]/CLK                              254.8 ps   slack +3.7
   stage     reference                                      213.2 ps
             input_data[2]/CLK                              about 245  slack +11.8

The input budget counts from a reference register near port 1's SRAMs,
and sign-off's extraction clocks ``input_data[2]`` about 7 ps later
against it than the stage's does, the spread between the two extractions
on long trunk legs that the flow's output hold already allows for. K11
gives paths from input ports to moved flops a margin of 16 ps, which took
two more cells (``input_data[2]`` and ``[3]``).

.. list-table:: Hold stage, run K11 (stage's own timer)
   :header-rows: 1

   * - End
     - Before
     - After
     - Cells
   * - ``u_port1.u_deskew.band_phase[2]/SI``
     - +0.6 ps
     - +25.8 ps
     - 1
   * - ``u_port0.transit_data[1]/D``
     - +3.8 ps
     - +15.9 ps
     - 1
   * - ``u_port0.transit_data[229]``, ``[227]``, ``[85]``, ``[86]``, ``[78]``
     - +5.3 to +7.6 ps
     - +17.5 to +20.0 ps
     - 5
   * - ``u_port1.u_primitive_check.primitive_count[6]`` and ``[1]``
     - +7.1, +7.7 ps
     - +18.9, +19.5 ps
     - 2
   * - ``u_port0.input_data[2]/SI`` and ``[3]``, from ``scan_in``
     - +11.8, +13.6 ps
     - +23.1, +25.4 ps
     - 2
   * - ``scan_out[4]`` and the seven other ``scan_out[6k+4]``
     - +2.9 to +5.1 ps in shift at FF
     - unchanged
     - 0, func setup at SS only 20.3 to 24.5 ps

The eleven hold cells were routed with 22 listed nets and the held nets
released over them. The comparison with 1.2's DEF again finds every held
net byte for byte, and of the 282 clock nets only the 48 leaf nets that
took new flops differ, so the core_clk trunk's wires are those of 1.2.

.. list-table:: Hold at the changed top (ps)
   :header-rows: 1

   * - Measure
     - 1.2
     - K9 (1.3)
     - K10
     - K11
   * - Sign-off, func at FF
     - +2.0
     - +0.9
     - +3.3
     - +3.3 (``u_port1.transit_data[136]``, a release path)
   * - Sign-off, func at SS
     - +11.8
     - +6.7
     - +21.3
     - +21.3
   * - Sign-off, shift at FF
     - +5.4
     - +3.7
     - +3.7
     - +6.3 (``u_port0.transit_data[22]``)
   * - Sign-off, shift at SS
     - +11.8
     - +6.7
     - +21.3
     - +21.3
   * - Flat timing, func at FF
     - +5.3
     - +3.8
     - +7.0
     - +7.0
   * - Flat timing, func at SS
     - 
     - +0.6
     - +14.4
     - +14.4
   * - Flat timing, shift at SS
     - +6.2
     - +0.6
     - +14.4
     - +14.4
   * - Flat timing, shift at FF
     - +6.0
     - +5.2
     - +5.2
     - +5.2 (``scan_out[4]``)

Sign-off figures come from partial runs of the sign-off command on the K10
and K11 layouts (frozen, electrical, parasitics, slack and corners, all
passing), and for 1.2 from its whole run at ``29b072c``. Flat timing comes
from ``make flat-timing``. Setup stays at +16.2 ps in sign-off and +4.2 ps
at SS in flat timing, the 26 SLVT swaps are those of K9, and ``make
eco-equiv`` passes.

One figure stays below 1.2's. Flat shift hold at FF reads +5.2 ps at
``scan_out[4]`` against +6.0 ps at 1.2. Its path is unchanged, from the
partition's ``u_capture_fifo.write_gray[3]`` through the top's port net.
The output budget counts from the mean scan_clk arrival at FF, which the
188 new flops and the moved leaf nets took from 227.0 to 227.8 ps
(``flat_shift_FF.rpt``, stated latencies), so the same path reads 0.8 ps
less. A hold cell on the port's net would cost func setup at SS, which is
20.3 to 24.5 ps at these eight ports in the stage's timer, about as much as
the cell's own delay there, and the stage refuses it. Nothing else was
unfrozen for it.

.. list-table:: Frozen check
   :header-rows: 1

   * - Figure
     - K9
     - K11
     - Target
   * - cells_added
     - 1,156
     - 1,167
     - at most 1,300
   * - cells_removed
     - 58
     - 58
     - the cells under ``except``
   * - cells_resized
     - 13
     - 13
     - release cells on touched paths only
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 1,886
     - 1,908
     - recorded
