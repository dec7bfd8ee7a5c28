HC5: two figures of release 2.0 traced
======================================

Release 2.0 left two figures without a cause. OpenSTA reads the
partition's search compare paths 6.8 ps better than the place-and-route
tool against the hand-off constraints at SS (run HC4), and the top misses
the plan's 30 ps port register goal at SS over all sinks (34.8 ps). Both
were traced on the release layouts and hand-off views of runs L10 and S12.
Nothing in the design, the constraints or the flow was changed. Every
session but one test below read one corner, the 15 LVT, RVT and SLVT files
of it, as the hand-off sessions do.

Timers on the search's compare paths
------------------------------------

``scripts/handoff_ports.tcl``, run by hand on the same inputs as in HC4,
gave the figures of HC4 again:

.. code-block:: text

   compare setup all        18.53      25.32      +6.79
   DIFFERENCE setup all: worst paths differ, OpenSTA ends at u_marker_search.match[19]$_DFF_P_/D,
   and reads 26.7 ps from u_marker_search.chunk_count[207]$_DFF_P_/QN to u_marker_search.match[8]$_DFF_P_/D
   with data arrival -8.2 ps and required time -0.0 ps against the place-and-route tool

The place-and-route tool's worst path runs from
``u_marker_search.chunk_count[207]`` to ``u_marker_search.match[8]``.
Both timers give every net of it the same load, and the clock paths agree to
0.01 ps through the counted and matched stage gates. The first arc that
differs is the B to CON arc of the LVT full adder ``_24454_``:

.. list-table:: Worst compare path of the place-and-route tool at SS, func mode (ps)
   :header-rows: 1

   * - Point
     - Slew, tool
     - Slew, OpenSTA
     - Delay, tool
     - Delay, OpenSTA
   * - launch clock at ``chunk_count[207]/CLK`` (root, counted gate, two buffers)
     - 23.84
     - 23.82
     - 133.99
     - 133.99
   * - ``chunk_count[207]`` CLK to QN (SDFHx1, RVT)
     - 53.43
     - 53.39
     - 102.93
     - 102.92
   * - ``_24454_`` B to CON (FAx1, LVT)
     - 79.30
     - 76.42
     - 58.25
     - 51.12
   * - ``_24454_`` CON to SN
     - 57.58
     - 56.99
     - 29.91
     - 29.48
   * - ``_24456_`` CI to CON (FAx1, RVT)
     - 60.61
     - 60.45
     - 43.68
     - 43.51
   * - ``_24490_`` B2 to Y (AO32x1, RVT)
     - 26.83
     - 25.74
     - 54.04
     - 54.04
   * - ``remap1768`` B to Y (XNOR2x1, RVT)
     - 21.54
     - 21.39
     - 36.93
     - 36.55
   * - the other eight arcs
     - within 0.04
     -
     - within 0.02
     -
   * - data arrival at ``match[8]/D``
     -
     -
     - 765.36
     - 757.18
   * - capture clock at ``match[8]/CLK`` (root, leaf, matched gate, two buffers)
     - 12.24
     - 12.22
     - 821.92
     - 821.92
   * - clock reconvergence pessimism
     -
     -
     - +6.58
     - +6.57
   * - setup of ``match[8]`` (SDFHx1, SLVT from the setup ECO)
     -
     -
     - 23.31
     - 23.31
   * - slack
     -
     -
     - 18.53
     - 26.70

Both timers take the same table value for that arc, 48.70 ps at 53.4 ps
input slew and 1.92 fF, and both apply the late derate of 1.05. Before
the derate the place-and-route tool adds 6.78 ps of delay and 2.25 ps of
slew, because it times the adder's inputs as switching together (A, B and CI
come from ``chunk_count[215]``, ``[207]`` and ``[211]``, three registers on
the leaf ``clknet_leaf_43__03142_``). OpenSTA has no such model. The
derated 7.12 ps and the slower edge, which costs 0.43 ps on CON to SN and
0.16 ps on the next adder, make 7.7 of the 8.2 ps. The same timing of
joint inputs also gives ``_24490_`` a 1.1 ps slower output edge, because
its A1 and B1 share one net, and that costs 0.38 ps in ``remap1768``. The
joint timing is the tool's default, and the tool notes in ``tools/`` name
its setting.

Each other candidate was tested by changing it in both timers alike. None
moved the difference:

.. list-table:: Slack of the path above under one change of the session (ps)
   :header-rows: 1

   * - Session
     - Tool
     - OpenSTA
     - Difference
   * - as handed off
     - 18.53
     - 26.70
     - +8.17
   * - derates at 1.0 (``set_timing_derate -early 1.0``, ``-late 1.0``)
     - 56.85
     - 64.63
     - +7.78
   * - reconvergence pessimism removal off (``sta_crpr_enabled 0``)
     - 11.95
     - 20.13
     - +8.18
   * - ideal clocks (``unset_propagated_clock``)
     - 37.49
     - 45.66
     - +8.17
   * - FF libraries read after the SS ones
     - 357.61
     - 361.74
     - +4.13
   * - joint input timing off in the tool
     - 26.67
     - 26.70
     - +0.03

The difference scales with the derate, so the derate is applied alike.
Read after the SS files, the FF files make both timers time the path with
FF tables. The hand-off logs rule that out, because each session lists the
15 SS files and no other. Both timers read the same parasitics file without
``-path`` or ``-corner``, and the 105,672 coupling capacitances of the
partition's file come out as the same total load on every net of the path.
The SLVT cells of the setup ECO give the same setup time in both. Slew
limits play no part, because the path's slews agree where its input slews
agree. Both timers put the path in the ``core_clk`` group.

With the joint input timing off in the place-and-route tool, and nothing
else changed, the timers agree:

.. list-table:: The partition at SS, before and after the one change (ps)
   :header-rows: 1

   * - Figure
     - Tool, default
     - Tool, joint inputs off
     - OpenSTA
   * - path above
     - 18.53
     - 26.67
     - 26.70
   * - func setup, all paths (``compare setup all``)
     - 18.53
     - 25.31
     - 25.32
   * - shift setup, all paths
     - 6,119.56
     - 6,121.15
     - 6,121.08
   * - register data pins and outputs over 1 ps apart, setup and hold
     - 144 and 944 of 6,415
     - 0 and 0
     -
   * - largest difference at those pins, setup and hold
     - 15.0 (``match[20]``), 29.2 (``match[35]``)
     - 0.24, 0.20
     -

So the shift setup difference of HC2 and HC4 (1.5 ps, laid to the routed
load of an AO32x1 there) has the same cause. ``_18625_`` has B1 and B2 on
one net, and its output slew reads 122.4 ps by default, 119.0 ps with the
joint timing off and 119.1 ps in OpenSTA. By default the tool reads these
gates later at setup and earlier at hold than OpenSTA, so its reading is
the safer one, and nothing was changed.

Both sessions read the routed partition and the hand-off constraints as
follows. The place-and-route tool reads ``read_db`` of the routed database
in place of the netlist, and the joint timing was turned off right after
``read_sdc``.

.. code-block:: tcl

   foreach lib $libs_ss {
     read_liberty $lib
   }
   read_verilog build/handoff/rxa_lane/netlist/rxa_lane.v
   link_design rxa_lane
   read_spef build/handoff/rxa_lane/spef/rxa_lane.spef
   read_sdc build/handoff/rxa_lane/sdc/rxa_lane.func.SS.sdc

   # Report the compare path and its first arc
   report_checks -from [get_pins {u_marker_search.chunk_count[207]$_DFF_P_/CLK}] \
     -to [get_pins {u_marker_search.match[8]$_DFF_P_/D}] -path_delay max \
     -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3
   report_dcalc -from [get_pins _24454_/B] -to [get_pins _24454_/CON] -max -digits 3

   # Write the setup and hold slack of every register data pin and output
   set out [open $::env(OUT) w]
   set count 0
   foreach pin [concat [get_pins -of_objects [all_registers -cells] -filter "direction == input"] [all_outputs]] {
     set setup [get_property $pin slack_max]
     set hold [get_property $pin slack_min]
     if {![string is double -strict $setup] || abs($setup) > 1e20} {
       continue
     }
     puts $out "[get_full_name $pin] $setup $hold"
     incr count
   }
   close $out

The two lists were compared pin by pin in Python, with the register clock
pins apart.

What remains is 0.03 ps on the path and 0.24 ps at most on any pin. The
two timers still split the core_clk port's arrival differently between the
port and the wire to the root buffer (11.71 and 2.31 ps against 14.03 and
0.00 ps), which adds up to the same. OpenSTA's slack property at a
register's clock pin reads up to 14.4 ps lower than the tool's at 269
pins, such as ``u_slip_window.aligned_stage[153]``, although the worst
path from that register reads 539.49 ps in both. The port check does not
read that property. HC3's 8.9 ps on the layouts before the setup ECO, FF,
TT and the top were not run again with the setting.

Port registers at SS
--------------------

The clock figures of run L10 at SS find 269 of the 2,323 port registers
more than 30 ps from the core_clk mean over all 24,253 sinks, and no other.
All 269 are port 0's MAC output registers (264 ``u_port0.mac_data``, 4
``u_port0.mac_prim`` and ``u_port0.mac_valid``), from -33.0 to -34.8 ps. At
TT they stand -6.3 to -7.9 ps from the mean and at FF +8.2 to +10.1 ps.

Each of them is clocked on port 0's east leg, 11 cells below the
``core_clk`` port: the root ``trunk_root_14009`` (BUFx24, SLVT), port 0's
regional gate ``u_cg_port0.u_icg`` (ICGx2, RVT), the leg's four BUFx12f
stages ``port0_east_stage1_14053`` to ``stage4_14050`` and five buffers of
the leg's tree, down to ten leaves ``clkbuf_leaf_11`` to
``clkbuf_leaf_20_port0_east_stage4_13941``. ``u_port0.mac_data[38]`` hangs
on ``clknet_leaf_16_port0_east_stage4_13941``. The leg is the longest on
the die (515.3 um, 485.9 um of it on M6) and the only one without a pad:

.. list-table:: Mid arrival of ``u_port0.mac_data[38]`` split into cells and wires, flat session (ps)
   :header-rows: 1

   * - Part
     - SS
     - TT
     - FF
   * - root and regional gate
     - 58.1
     - 42.2
     - 33.3
   * - leg, four stages
     - 88.9
     - 65.1
     - 52.4
   * - leg's tree, five buffers
     - 112.5
     - 84.9
     - 69.7
   * - wires
     - 94.1
     - 91.9
     - 92.0
   * - of these, the leg's four nets
     - 66.8
     - 66.1
     - 66.1
   * - mid arrival
     - 353.6
     - 284.1
     - 247.5
   * - mean over all sinks
     - 388.4
     - 292.0
     - 239.3
   * - offset
     - -34.8
     - -7.9
     - +8.2
   * - offset from cells, from wires
     - -83.5, +48.7
     - -55.9, +48.0
     - -39.3, +47.5

The wires of a sink take nearly the same time at every corner, because
ASAP7 has one RC set. The cells take 1.67 times as long at SS as at FF on this leg.
The mean's path is 14.8 cells deep against 11, holds 45.4 ps of wire
against 94.1, and carries 4.75 RVT pads (BUFx2) on average, and its cells
take 1.76 times as long at SS. The partitions' sinks make 80% of the mean,
and the lane legs carry three to seven pads, five on average:

.. list-table:: Core_clk sinks by branch, mid arrival against the mean (ps)
   :header-rows: 1

   * - Branch
     - Sinks
     - Pads
     - Cells deep
     - Wire at SS
     - FF
     - TT
     - SS
     - SS over FF
   * - lanes, marker search
     - 14,432
     - 5
     - 15.1
     - 42.4
     - -0.6
     - +0.6
     - +2.6
     - 1.64
   * - lanes, other
     - 5,104
     - 5
     - 15.0
     - 45.0
     - +3.9
     - +3.2
     - +1.9
     - 1.61
   * - port 0, memory leg
     - 1,789
     - 2.7
     - 13.4
     - 56.5
     - +2.1
     - -2.6
     - -9.1
     - 1.57
   * - port 0, east leg
     - 499
     - 0
     - 11.0
     - 94.9
     - +9.2
     - -7.0
     - -33.8
     - 1.43
   * - port 1, memory leg
     - 1,975
     - 5
     - 14.3
     - 43.3
     - -9.8
     - -9.2
     - -8.2
     - 1.66
   * - port 1, east leg
     - 289
     - 5
     - 14.0
     - 69.5
     - +11.2
     - +10.7
     - +9.2
     - 1.59
   * - ungated
     - 165
     - 8
     - 16.0
     - 26.3
     - -17.1
     - -12.6
     - -6.2
     - 1.72
   * - all
     - 24,253
     - 4.75
     - 14.8
     - 45.4
     - 0
     - 0
     - 0
     - 1.62

The miss is therefore one of buffer mix and wire share. Port 0's east leg
is 27% wire and has no RVT pad. The mean is 12% wire and carries the pads
of the lane legs, which take twice as long at SS as at FF (25.2 against
12.6 ps). The leg ends 9.2 ps after the mean at FF and 33.8 ps before it at
SS. The tree stage pads each leg toward the latest leg at SS and FF
together, and takes a pad only while it brings the leg's worse corner
nearer. It left this leg without a pad, 8.2 ps from the latest on its
placement estimates.

On the top's own registers, as sign-off counts, the same registers stand
24.8 ps before a mean of 378.4 ps, inside the 35.45 ps limit, because the
partitions' later sinks are left out of that mean.

A metal-only change can't move this, because the clock tree is frozen and
no pad may be added. For a later layout, one BUFx2 pad at the head of the
leg (25.2 ps at SS, 17.2 ps at TT and 12.6 ps at FF, from port 1's pads)
would put these registers within about 10 ps of the mean at SS, 11 ps at TT
and 23 ps at FF. That estimate was not timed, and the hold of paths out of
these registers at FF was not looked at.

The figures come from the flat session of ``scripts/flat_timing.tcl``
(``flat_session_only``) at each corner, with every core_clk sink traced
back to the port as below. The means and offsets agree with the clock
figures of run L10 to 0.1 ps.

.. code-block:: tcl

   proc mid {pin} {
     expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
   }

   # Trace a pin back to the clock port
   proc trace {pin} {
     set name [get_full_name $pin]
     if {[dict exists $::memo $name]} {
       return [dict get $::memo $name]
     }
     set driver {}
     set net [get_nets -quiet -of_objects $pin]
     if {[llength $net]} {
       set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
       if {![llength $driver]} {
         set driver [get_ports -quiet -of_objects $net]
       }
     }

     # Cross a partition pin by the timing graph
     if {[llength $driver] != 1} {
       set driver {}
       foreach other [get_fanin -to $pin -flat -levels 1] {
         if {[get_full_name $other] ne $name && ([get_property $other is_port] || [get_property $other direction] eq "output")} {
           set driver $other
         }
       }
     }
     if {$driver eq ""} {
       error "tree: no driver of $name"
     }
     set wire [expr {[mid $pin] - [mid $driver]}]
     if {[get_property $driver is_port]} {
       set result [list [mid $driver] 0.0 $wire {} [list $wire]]
     } else {
       set cell [get_cells -of_objects $driver]
       set input [get_pins -of_objects $cell -filter "direction == input"]
       set input [lmap candidate $input { expr {[get_property $candidate lib_pin_name] in {A CLK} ? $candidate : [continue]} }]
       if {[llength $input] != 1} {
         error "tree: [llength $input] clock inputs to [get_full_name $driver]"
       }
       lassign [trace [lindex $input 0]] port cells wires stages nets
       set delay [expr {[mid $driver] - [mid [lindex $input 0]]}]
       set result [list $port [expr {$cells + $delay}] [expr {$wires + $wire}] \
         [concat $stages [list [list [get_full_name $cell] [get_property $cell ref_name] $delay]]] [concat $nets [list $wire]]]
     }
     dict set ::memo $name $result
     return $result
   }

Each core_clk sink (the edge-triggered register clock pins and the memory
clock pins, as the clock figures take them) was traced once, and the
results were grouped by the regional gate and leg that the path passes.

Not checked
-----------

The port register figures were read in the place-and-route tool's flat
session alone, not in OpenSTA or sign-off. The share of cells and wires was
measured on the mid arrival, with the derates of the hand-off constraints
on both. No check was written for either cause, so none was seen to fail.
