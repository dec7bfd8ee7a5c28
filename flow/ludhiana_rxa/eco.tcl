# Top hold ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set clocks {core_clk ring_clk}

# Read the routed layout with its memory clocks moved, and its extracted
# wires, at both corners
set corner_libs [dict create \
  SS [concat $::env(LIBS_SS) $::env(SRAM_LIB) $::env(LANE_LIB_SS)] \
  FF [concat $::env(LIBS_FF) $::env(SRAM_LIB) $::env(LANE_LIB_FF)]]
define_corners SS FF
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $build/6_clock.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC) $corner_libs

# Read the wires once every scene is defined
# A scene defined after read_spef has no wires: the shift scenes then read
# clock arrivals 80 ps early, and the ECO repaired shift hold on them.
read_spef $build/6_clock.spef
top_read_constraints
set_dont_use $::env(DONT_USE)
top_set_wire_values
set_routing_layers -signal $top_signal_layers -clock M6-M7

# Report hold before the change
foreach scene {FF SS shift_FF shift_SS} {
  lassign [corner_slack $scene min] worst total
  puts [format "eco: hold at %s before, worst %.1f ps, total %.1f ps" $scene $worst $total]
}

# Note where every cell stands
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Repair setup and hold on the extracted wires
# Hold from the scan ports into the partitions read 40 to 50 ps worse on
# the extracted wires than on the global routes that the routing stage
# repaired on (run R2). Setup is repaired to 8 ps, because a repair to zero
# left paths from the port 0 inputs 3 to 5 ps short (runs C1 and C3).
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 8
top_repair_hold 5
top_scan_output_hold 8.0
top_scan_output_trim 8.0 8.0
detailed_placement
check_placement

# Take the wires off every net whose cells are new or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_top_layer \
  -droute_end_iter 64 -verbose 1
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco: $markers markers after detailed routing"
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill the rows again
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement
global_connect

# Save the final layout
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/6_final.v
puts "eco: wrote $build/6_final.odb"

# Extract the final parasitics and read the constraints on them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
top_read_constraints

# Report the final timing
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 > $reports/final_latency_$corner.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/final_hold_FF.rpt
report_checks -path_delay min -scenes shift_FF -group_path_count 10 -digits 1 > $reports/final_hold_shift_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
write_timing_summary $reports/final_timing.rpt final $clocks

# Stop on markers
if {$markers > 0 || $antennas > 0} {
  puts "eco: the layout has $markers router markers and $antennas antenna violations"
  exit 1
}
