# Top routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set clocks {core_clk ring_clk}

# Read the trunk and trees at both corners
set corner_libs [dict create \
  SS [concat $::env(LIBS_SS) $::env(SRAM_LIB) $::env(LANE_LIB_SS)] \
  FF [concat $::env(LIBS_FF) $::env(SRAM_LIB) $::env(LANE_LIB_FF)]]
define_corners SS FF
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC) $corner_libs
set_dont_use $::env(DONT_USE)
top_set_wire_values

# Build the final grid
# It adds the partitions' own M7 straps and closes up the M8 mesh. No cell
# stands under them, and built before placement they moved the placement
# and the trees (runs C1 and C3).
set_voltage_domain -name CORE -power VDD -ground VSS
pdngen -ripup
set final_grid 1
source [file join [file dirname [info script]] grid.tcl]
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Hold the trunk to M6 and M7
# As in the tree stage, the clock range binds the root, the legs and the
# upper trees, and the drops keep their double width and spacing.
set_routing_layers -signal $top_signal_layers -clock M6-M7

# Route globally
# M2 and M3 keep 25% of their tracks back for pin access. M4 to M7 keep 10%,
# and M6 none, because every horizontal bus crosses the memories on M6 alone
# and enters the MAC output registers at the east edge on M4 and M6, where
# 30% left hundreds of gcell edges overflowing (run R1). The selftest raises
# ROUTE_ADJUSTMENT on every layer to force an overflow.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1
set_global_routing_layer_adjustment M6 0.0
if {[info exists ::env(ROUTE_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment $top_signal_layers $::env(ROUTE_ADJUSTMENT)
}

set congestion $reports/route_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion

# Stop on overflow
# The router writes the congestion report only where gcells overflow.
set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
if {$overflow > 0} {
  puts "route: global routing left $overflow overflowing gcell edges, see $congestion"
  exit 1
}
puts "route: global routing has no overflow"

# Read the constraints again on each new set of wires
# The port budgets refer to the register whose clock arrival is nearest the
# mean, and that register changes with the wires. On the routed layout the
# one chosen at the tree stage stood 144 ps after the mean at SS.
proc read_constraints {} {
  top_read_constraints
}

# Match the top's legs on the global routes
# The tree stage matched the legs on estimated wires, and after routing the
# registers of port 0's east leg came 37 ps before the mean arrival of the
# top's registers at SS, over the port skew limit (run R3). On the global
# routes each leg that feeds the top's registers now gets the number of pads
# in front of its first stage, taken off or added, that brings the mean
# arrival of its registers nearest the top's mean at both SS and FF.
proc leg_cells {leg kind} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${leg}_${kind}* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# A memory leg's registers leave out the input and write register trees
# tapped off its end, which are clocked early on purpose.
proc leg_registers {leg} {
  set last ""
  foreach inst [leg_cells $leg stage] {
    if {$last eq "" || [string compare [$inst getName] [$last getName]] > 0} {
      set last $inst
    }
  }
  set nets [list [[$last findITerm Y] getNet]]
  set registers {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        if {[regexp {^port[01]_(input|band)_} [$inst getName]]} {
          continue
        }
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

proc mid_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 [get_pins $pin]
  }
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "route: no core_clk arrival at $pin in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins scene} {
  set step [expr {max(1, [llength $pins] / 200)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set total [expr {$total + [mid_arrival [lindex $pins $index] $scene]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc match_legs {legs} {
  set pad_cell BUFx2_ASAP7_75t_R
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Measure one pad's delay at each corner
  set sample [lindex [concat {*}[lmap leg $legs {leg_cells $leg pad}]] 0]
  if {$sample eq ""} {
    error "route: no trunk pad to measure"
  }
  foreach scene {SS FF} {
    dict set mean $scene [mean_clock_arrival core_clk $scene]
    dict set pad_delay $scene [expr {[mid_arrival [$sample getName]/Y $scene] - [mid_arrival [$sample getName]/A $scene]}]
  }
  puts [format "route: one pad takes %.1f ps at SS and %.1f ps at FF, top's mean %.1f and %.1f ps" \
    [dict get $pad_delay SS] [dict get $pad_delay FF] [dict get $mean SS] [dict get $mean FF]]

  foreach leg $legs {
    set registers [leg_registers $leg]
    set pads [leg_cells $leg pad]
    foreach scene {SS FF} {
      dict set offset $scene [expr {[mean_arrival $registers $scene] - [dict get $mean $scene]}]
    }

    # Choose the pad count with the least error at the worse corner
    set best 0
    set best_error 1e9
    for {set change [expr {-[llength $pads]}]} {$change <= 6} {incr change} {
      set error 0.0
      foreach scene {SS FF} {
        set error [expr {max($error, abs([dict get $offset $scene] + $change * [dict get $pad_delay $scene]))}]
      }
      if {$error < $best_error - 0.5} {
        set best $change
        set best_error $error
      }
    }
    puts [format "route: leg %s, %d registers %.1f ps from the mean at SS and %.1f at FF, %+d pads" \
      $leg [llength $registers] [dict get $offset SS] [dict get $offset FF] $best]

    # Take pads off at the gate end
    for {set index 0} {$index < -$best} {incr index} {
      set front [lindex [leg_front $leg] 0]
      if {![string match ${leg}_pad_* [$front getName]]} {
        error "route: leg $leg starts at [$front getName], not at a pad"
      }
      set input [[$front findITerm A] getNet]
      set output [[$front findITerm Y] getNet]
      unset_dont_touch [get_cells [$front getName]]
      unset_dont_touch [get_nets [list [$input getName] [$output getName]]]
      set next [[$output getFirstOutput] getInst]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $front} {
          set next [$iterm getInst]
        }
      }
      unset_dont_touch [get_cells [$next getName]]
      remove_buffers [$front getName]
      set_dont_touch [get_cells [$next getName]]
      set_dont_touch [get_nets -of_objects [get_pins [[lindex [leg_front $leg] 0] getName]/A]]
    }

    # Add pads in front of the first cell
    for {set index 0} {$index < $best} {incr index} {
      set first [lindex [leg_front $leg] 0]
      set input [get_nets -of_objects [get_pins [$first getName]/A]]
      unset_dont_touch $input
      unset_dont_touch [get_cells [$first getName]]
      set box [[$first findITerm A] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
      set added [insert_buffer -load_pins [list [$first getName]/A] -buffer_cell $pad_cell \
        -location $location -buffer_name ${leg}_pad_ -net_name ${leg}_pad_]
      set_dont_touch [get_cells [list [get_full_name $added] [$first getName]]]
      set_dont_touch [get_nets -of_objects [get_pins [list [get_full_name $added]/A [$first getName]/A]]]
    }
  }
}

# The leg's cells from the gate on
proc leg_front {leg} {
  set block [ord::get_db_block]
  set cells [concat [leg_cells $leg pad] [leg_cells $leg stage]]
  set driven [dict create]
  foreach inst $cells {
    dict set driven [[[$inst findITerm A] getNet] getName] $inst
  }
  foreach inst $cells {
    set output [[[$inst findITerm Y] getNet] getName]
    if {[dict exists $driven $output]} {
      dict unset driven $output
    }
  }
  return [dict values $driven]
}

# Keep the cb input registers inside the port register limit
# The tree stage clocks them up to 30 ps ahead of the top's mean at SS, so
# their legs are left out of the matching above. Where the global routes
# put a leg's earliest register further ahead at SS or FF, SLVT pads go in
# front of its first cell, each taken at its delay on the tree stage's
# wires.
proc hold_input_legs {legs limit} {
  set pad_cell BUFx2_ASAP7_75t_SL
  set pad_delay {SS 13.8 FF 9.4}
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach leg $legs {
    set registers [leg_registers $leg]
    set needed 0
    foreach scene {SS FF} {
      set mean [mean_clock_arrival core_clk $scene]
      set earliest [tcl::mathfunc::min {*}[lmap pin $registers {mid_arrival $pin $scene}]]
      dict set ahead $scene [expr {$mean - $earliest}]
      set short [expr {$mean - $limit - $earliest}]
      set needed [expr {max($needed, int(ceil($short / [dict get $pad_delay $scene])))}]
    }
    puts [format "route: leg %s, earliest of %d registers %.1f ps ahead of the mean at SS and %.1f at FF, +%d pads" \
      $leg [llength $registers] [dict get $ahead SS] [dict get $ahead FF] $needed]
    for {set index 0} {$index < $needed} {incr index} {
      set first [lindex [leg_front $leg] 0]
      set input [get_nets -of_objects [get_pins [$first getName]/A]]
      unset_dont_touch $input
      unset_dont_touch [get_cells [$first getName]]
      set box [[$first findITerm A] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
      set added [insert_buffer -load_pins [list [$first getName]/A] -buffer_cell $pad_cell \
        -location $location -buffer_name ${leg}_pad_ -net_name ${leg}_pad_]
      set_dont_touch [get_cells [list [get_full_name $added] [$first getName]]]
      set_dont_touch [get_nets -of_objects [get_pins [list [get_full_name $added]/A [$first getName]/A]]]
    }
  }
}

# Repair timing on the global routes
# The trunk's cells are held, so repairs work around it.
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
match_legs {free port0_sram port0_east port1_sram port1_east}
hold_input_legs {port0_input port1_input} 30.0
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
top_repair_hold 10
top_scan_output_hold 8.0
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_timing_summary $reports/route_global_summary.rpt route $clocks

# Repair antennas
# The kit has neither antenna rules nor a diode cell, so the check finds
# nothing today, and any repair would break long nets with layer jumpers.
repair_antennas -jumper_only
check_antennas -report_file $reports/route_antenna_global.rpt

# Route in detail
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_top_layer \
  -droute_end_iter 64 -verbose 1

# Count the router's markers
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "route: $markers markers after detailed routing"

# Check antennas on the routed wires
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $antennas antenna violations"

# Fill the rows
# Each threshold flavour needs fillers of its own implant. Decaps come
# first, so that the supply gets what room there is.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement
global_connect

# Measure the wires
set wire_length 0.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [$wire getLength] / $dbu}]
  }
}

# Sum up the routing
set summary [open $reports/route_summary.rpt w]
puts $summary "router_markers $markers"
puts $summary "antenna_violations $antennas"
puts $summary [format "wire_length_um %.1f" $wire_length]
close $summary
puts [format "route: wire length %.1f um" $wire_length]

# Save the routed layout
# The database and DEF are written before extraction. The hold ECO stage
# takes them on to the final layout.
write_db $build/6_route.odb
write_def $build/6_route.def
puts "route: wrote $build/6_route.odb"

# Extract the parasitics
# The kit has one set of extraction rules, so SS and FF share one SPEF. It
# holds the top's own nets, and the partitions keep theirs.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
read_constraints

# Report timing on the extracted wires
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 > $reports/route_latency_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 1 > $reports/route_skew_$corner.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 > $reports/route_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/route_hold_FF.rpt
report_checks -path_delay min -scenes shift_FF -group_path_count 10 -digits 1 > $reports/route_hold_shift_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
write_timing_summary $reports/route_timing.rpt route $clocks

# Stop on markers
if {$markers > 0 || $antennas > 0} {
  puts "route: the layout has $markers router markers and $antennas antenna violations"
  exit 1
}
