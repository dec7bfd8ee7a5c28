# SKEW ECO: hold cells where the routed patch misses hold

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
source [file join [file dirname [info script]] eco_moved.tcl]
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set most_cells 4

# Read the routed patch at both corners
set corner_libs [dict create \
  SS [concat $::env(LIBS_SS) $::env(SRAM_LIB) $::env(LANE_LIB_SS)] \
  FF [concat $::env(LIBS_FF) $::env(SRAM_LIB) $::env(LANE_LIB_FF)]]
define_corners SS FF
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_ROUTED_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC) $corner_libs
top_set_wire_values
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_eco_hold_start.spef
read_spef $build/6_eco_hold_start.spef
top_read_constraints

# Note where every cell stands
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}

# Worst slack at one pin over the scenes of one side, in ps
proc pin_slack {pin side} {
  set scenes [expr {$side eq "min" ? {FF SS shift_FF shift_SS} : {SS FF shift_SS}}]
  set worst 1e6
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -to [get_pins $pin]] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

# Flops whose clocks the ECO moved
# A leaf net that took new flops moves the clock of every flop on it, so
# the paths that start or end on those flops are touched paths, although no
# data net of theirs was rerouted. They are repaired to the touched margin,
# which leaves sign-off, whose extraction reads a few ps less on the port
# registers, above the release's hold figure. Paths from input ports to
# such flops get a wider margin, because their budgets count from a
# reference register that sign-off's extraction clocks up to 8 ps closer
# to the port 0 registers than this stage's does.
set moved_flops [eco_moved_flops $::env(ECO_PLACE_REPORT)]
puts "eco_hold: [dict size $moved_flops] flops on leaf nets that took new flops"
set touched_margin 8.0
set port_margin 16.0

# Find the hold misses
# Every endpoint below 0 ps, and every path that starts or ends on a moved
# flop below its margin. Output ports count their budgets from the
# mean register arrival, which the new flops moved, so they get the touched
# margin too, with their cells on the port's own net.
set ends [dict create]
set ports [dict create]
foreach scene {FF SS shift_FF shift_SS} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $port_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    set slack [expr {[$path slack] * 1e12}]
    if {[get_property $pin is_port]} {
      if {[get_property $pin direction] eq "output" && $slack < $touched_margin} {
        dict set ports [get_full_name $pin] 1
      } elseif {$slack < 0} {
        puts "eco_hold: input port [get_full_name $pin] misses hold by $slack ps"
      }
      continue
    }
    set start [$path startpoint]
    set start_flop [expr {[get_property $start is_port] ? "" : [get_full_name [$start instance]]}]
    set end_flop [get_full_name [$pin instance]]
    set moved [expr {[dict exists $moved_flops $end_flop] || [dict exists $moved_flops $start_flop]}]
    if {$start_flop eq "" && [dict exists $moved_flops $end_flop]} {
      set margin $port_margin
    } elseif {$moved || $slack < 0} {
      set margin $touched_margin
    } else {
      continue
    }
    if {$slack >= $margin} {
      continue
    }
    lassign [split [get_full_name $pin] /] inst_name pin_name
    set end "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"
    if {![dict exists $ends $end] || [dict get $ends $end] < $margin} {
      dict set ends $end $margin
    }
  }
}
puts "eco_hold: [dict size $ends] register ends and [dict size $ports] output ports below their margins"

# Worst slack at one port over the scenes of one side, in ps
proc port_slack {port side} {
  set scenes [expr {$side eq "min" ? {FF SS shift_FF shift_SS} : {SS FF shift_SS}}]
  set worst 1e6
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -to [get_ports $port]] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

# Put hold cells in front of each such end
# Each cell goes beside the end, as long as setup keeps its margin there.
set added {}
set touched [dict create]
set hold_cell HB1xp67_ASAP7_75t_R
set channel [open $reports/eco_hold.rpt w]
dict for {pin margin} $ends {
  set before [pin_slack $pin min]
  set count 0
  while {$count < $most_cells} {
    set hold [pin_slack $pin min]
    set setup [pin_slack $pin max]
    if {$hold >= $margin || $setup < $margin + 20.0} {
      break
    }
    lassign [split $pin /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set old_net [$iterm getNet]
    dict set touched [$old_net getName] 1
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $hold_cell -location $location \
      -buffer_name eco_hold_ -net_name eco_hold_]
    lappend added [get_full_name $buffer]
    dict set touched [[$iterm getNet] getName] 1
    incr count
  }
  set line [format "%s hold %.1f ps before, %.1f ps after %d cells, setup %.1f ps" \
    $pin $before [pin_slack $pin min] $count [pin_slack $pin max]]
  puts $channel $line
  puts "eco_hold: $line"
}

# Put hold cells on the output ports' nets
# Each cell goes at the driver's end of the port's net, as its only load,
# as long as setup keeps its margin there.
dict for {port flag} $ports {
  set before [port_slack $port min]
  set count 0
  while {$count < $most_cells} {
    if {[port_slack $port min] >= $touched_margin || [port_slack $port max] < $touched_margin + 20.0} {
      break
    }
    set bterm [$block findBTerm $port]
    set old_net [$bterm getNet]
    dict set touched [$old_net getName] 1
    set driver [lindex [$old_net getITerms] 0]
    set box [$driver getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set buffer [insert_buffer -net [get_nets [$old_net getName]] -buffer_cell $hold_cell -location $location \
      -buffer_name eco_hold_ -net_name eco_hold_]
    lappend added [get_full_name $buffer]
    dict set touched [[$bterm getNet] getName] 1
    incr count
  }
  set line [format "%s hold %.1f ps before, %.1f ps after %d cells, setup %.1f ps" \
    $port $before [port_slack $port min] $count [port_slack $port max]]
  puts $channel $line
  puts "eco_hold: $line"
}
close $channel
puts "eco_hold: [llength $added] hold cells"

# Place the hold cells with every other cell locked
# Fill beside each is taken out, and put back wherever it still fits.
set fill_taken [dict create]
set new_places {}
foreach name $added {
  set inst [$block findInst $name]
  lappend new_places [list $inst {*}[$inst getLocation]]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  set location [$inst getLocation]
  foreach entry $new_places {
    if {abs([lindex $entry 1] - [lindex $location 0]) < 10.0 * $dbu && abs([lindex $entry 2] - [lindex $location 1]) < 3.0 * $dbu} {
      dict set fill_taken [$inst getName] [list $master {*}$location [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added] > 0} {
  detailed_placement -max_displacement {30 6}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set new_boxes [dict create]
foreach name $added {
  set box [[$block findInst $name] getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_kept 0
dict for {name entry} $fill_taken {
  lassign $entry master x y orient
  set width [[$db findMaster $master] getWidth]
  set overlap 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set overlap 1
        break
      }
    }
  }
  if {!$overlap} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_kept
  }
}
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECOHOLDFILL_ $fillers
check_placement

# Join the supply pins of new cells and fill
# The rules are given again, because a layout read from DEF carries none.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "eco_hold: put back $fill_kept of [dict size $fill_taken] fill cells"

# Check that no cell of the routed patch moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  puts "eco_hold: $moved cells of the routed patch moved"
  exit 1
}

# Take the wires off the touched nets and save
set channel [open $build/eco_hold_nets.txt w]
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
set channel [open $build/eco_hold_cells.txt w]
foreach name $added {
  puts $channel $name
}
close $channel
write_db $build/6_eco_hold.odb
write_def $build/6_eco_hold.def
puts "eco_hold: wrote $build/6_eco_hold.odb, [dict size $touched] nets to route"
