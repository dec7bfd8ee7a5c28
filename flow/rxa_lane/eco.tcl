# Lane setup ECO on the routed layout
#
# Flat timing reads the partition's worst register-to-register paths up to
# 12 ps worse than the partition alone (run L6), so the partition keeps a
# setup margin on them at SS. A cell of a path under the margin takes its
# SLVT twin, which has the same footprint and pins: no cell moves and no
# wire changes. Sequential cells, and every cell that a path from or to a
# data port passes or loads, keep their flavour, so that the partition's
# timing views stay as they are and the top needs no new layout.

source flow/rxa_lane/settings.tcl
source flow/common/timing.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set clocks {core_clk rx_clk ring_clk}
set setup_margin 25.0
set hold_margin 10.0

# Read the routed layout at both corners with its parasitics
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
lane_time_words_from_pin 465
add_shift_mode $::env(SHIFT_SDC) [dict create SS $::env(LIBS_SS) FF $::env(LIBS_FF)]
read_spef $build/6_route.spef
write_timing_summary $reports/eco_before.rpt eco_before $clocks

# Cells that port paths pass or load
# The cones run from the data inputs and back from the outputs. A cell whose
# input net a port cone drives loads that cone, so it keeps its flavour too.
set port_cells [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells -flat] \
                [get_fanin -to [all_outputs] -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}
proc loads_port_cone {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[dict exists $::port_cells [get_full_name [get_cells -of_objects $driver]]]} {
        return 1
      }
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return 1
    }
  }
  return 0
}
puts "eco: [dict size $port_cells] cells on port paths keep their flavour"

# Swap the cells of paths under the margin
set swapped [dict create]
set kept [dict create]
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $setup_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [$path points] {
      set pin [$point pin]
      if {![$pin is_driver]} {
        continue
      }
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $swapped $name] || [dict exists $kept $name]} {
        continue
      }
      set master [get_property $inst ref_name]
      if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> cell flavour] || [get_property $inst is_sequential]
          || [string match ICG* $cell] || [dict exists $port_cells $name] || [loads_port_cone $inst]} {
        dict set kept $name 1
        continue
      }
      replace_cell $name ${cell}_ASAP7_75t_SL
      dict set swapped $name $master
      incr changed
    }
  }
  lassign [corner_slack SS max] worst total
  puts [format "eco: round %d, %d cells to SLVT, setup at SS %.1f ps" $round $changed $worst]
  if {$changed == 0 || $worst >= $setup_margin} {
    break
  }
}

# Take back swaps on paths under the hold margin
set restored 0
foreach scene {FF shift_FF} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [$path points] {
      set inst [[$point pin] instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $swapped $name]} {
        replace_cell $name [dict get $swapped $name]
        dict unset swapped $name
        incr restored
      }
    }
  }
}
puts "eco: $restored swaps taken back for hold"

set channel [open $reports/eco_swapped.rpt w]
dict for {name master} $swapped {
  puts $channel "$name $master"
}
close $channel
puts "eco: [dict size $swapped] cells swapped to SLVT"

# Save the layout
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/6_final.v
puts "eco: wrote $build/6_final.odb"

# Extract the parasitics again and report timing as routing does
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 > $reports/eco_latency_$corner.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/eco_hold_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
write_timing_summary $reports/eco_timing.rpt eco $clocks
