# SKEW ECO: extraction, timing and the final layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
source [file join [file dirname [info script]] eco_moved.tcl]
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set clocks {core_clk ring_clk}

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
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC) $corner_libs
top_set_wire_values

# Extract the wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
top_read_constraints

# Nets that the ECO touched
# Those whose pins changed and those that the router released.
set touched {}
foreach list [split $::env(ECO_TOUCHED_LISTS)] {
  set channel [open $list]
  foreach line [split [read $channel] "\n"] {
    set name [lindex [string trim $line] 0]
    if {$name ne "" && ![string match #* $name]} {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend touched [string map {\\ {}} $name]
      }
    }
  }
  close $channel
}
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets touched"
set touched_nets [get_nets $touched]

# Flops on leaf nets that took new flops
# Their clocks moved, so every path that starts or ends on one is touched.
set moved_flops [get_cells [dict keys [eco_moved_flops $::env(ECO_PLACE_REPORT)]]]
puts "eco: [llength $moved_flops] flops on leaf nets that took new flops"

# Touched paths of one scene
proc touched_paths {side scene args} {
  set paths {}
  foreach through [list [list -through $::touched_nets] [list -from $::moved_flops] [list -to $::moved_flops]] {
    lappend paths {*}[find_timing_paths -path_delay $side -scenes $scene {*}$through \
                        -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  }
  return $paths
}

# Worst slack of the touched paths in one scene, in ps
proc touched_slack {side scene} {
  set worst 1e6
  set ends [dict create]
  foreach path [touched_paths $side $scene] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
    dict set ends [get_full_name [$path pin]] 1
  }
  return [list $worst [dict size $ends]]
}

# Repair setup on touched paths by threshold voltage alone
# A cell of a failing path through a touched net takes its SLVT twin, which
# has the same footprint and pins, so no cell moves and no wire changes.
set swapped {}
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach path [touched_paths max SS -slack_max 0] {
    foreach point [$path points] {
      set pin [$point pin]
      if {![$pin is_driver]} {
        continue
      }
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set master [get_property $inst ref_name]
      if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> cell flavour] || [string match ICG* $cell]} {
        continue
      }
      set name [get_full_name $inst]
      replace_cell $name ${cell}_ASAP7_75t_SL
      lappend swapped [list $name $master]
      incr changed
    }
  }
  lassign [touched_slack max SS] worst count
  puts [format "eco: swap round %d, %d cells to SLVT, setup at SS on touched paths %.1f ps" $round $changed $worst]
  if {$changed == 0 || $worst >= 0} {
    break
  }
}
set channel [open $reports/eco_swapped.rpt w]
foreach entry $swapped {
  puts $channel [join $entry " "]
}
close $channel
puts "eco: [llength $swapped] cells swapped to SLVT"

# Report the paths through touched nets
set failed 0
set channel [open $reports/eco_paths.rpt w]
foreach {check side scene} {setup max SS setup max FF setup max shift_SS hold min FF hold min SS
                             hold min shift_FF hold min shift_SS} {
  lassign [touched_slack $side $scene] worst count
  set line [format "%s at %s on touched paths: %d endpoints, worst slack %.1f ps" $check $scene $count $worst]
  puts $channel $line
  puts "eco: $line"
  if {$worst < 0} {
    incr failed
  }
}
close $channel
report_checks -path_delay max -scenes SS -through $touched_nets -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup_SS.rpt
report_checks -path_delay min -scenes FF -through $touched_nets -group_path_count 10 -digits 1 \
  > $reports/eco_hold_FF.rpt
report_checks -path_delay min -scenes shift_FF -through $touched_nets -group_path_count 10 -digits 1 \
  > $reports/eco_hold_shift_FF.rpt

# Report the final timing as the release's last stage does
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 > $reports/final_latency_$corner.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/final_hold_FF.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 -digits 1 > $reports/final_hold_SS.rpt
report_checks -path_delay min -scenes shift_FF -group_path_count 10 -digits 1 > $reports/final_hold_shift_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
write_timing_summary $reports/final_timing.rpt final $clocks

# Check every path of the design too
# A leaf net that took new flops moves the clock of the release flops on it,
# which the paths through touched nets do not show.
foreach {side scene} {max SS max FF max shift_SS min FF min SS min shift_FF min shift_SS} {
  lassign [corner_slack $scene $side] worst total
  if {$worst < 0} {
    puts [format "eco: %s at %s misses by %.1f ps over the whole design" $side $scene $worst]
    incr failed
  }
}

# Save the final layout
# The routed DEF is kept as the router stage spliced it, so that every held
# net stays byte for byte that of the release; only the swapped cells'
# masters change in its components.
write_db $build/6_final.odb
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/6_final.v
set channel [open $::env(ECO_ROUTED_DEF)]
set text [read $channel]
close $channel
set swaps {}
foreach entry $swapped {
  lassign $entry name master
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to swap in the DEF"
  }
  set line "\n    - [$inst getName] $master "
  if {[string first $line $text] < 0} {
    error "eco: $name is not a $master in $::env(ECO_ROUTED_DEF)"
  }
  lappend swaps $line "\n    - [$inst getName] [[$inst getMaster] getName] "
}
set channel [open $build/6_final.def w]
puts -nonewline $channel [string map $swaps $text]
close $channel
puts "eco: wrote $build/6_final.odb and $build/6_final.def with [llength $swapped] cells swapped"

if {$failed > 0} {
  puts "eco: $failed checks miss on paths through touched nets"
  exit 1
}
