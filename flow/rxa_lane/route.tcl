# Lane routing

source flow/rxa_lane/settings.tcl
source flow/common/timing.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set clocks {core_clk rx_clk ring_clk}

# Read the clock trees at both corners
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
lane_time_words_from_pin 465
add_shift_mode $::env(SHIFT_SDC) [dict create SS $::env(LIBS_SS) FF $::env(LIBS_FF)]
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers

# Route globally
# Each layer keeps 30% of its tracks back for the detailed router. The
# selftest raises ROUTE_ADJUSTMENT to force an overflow.
set adjustment 0.3
if {[info exists ::env(ROUTE_ADJUSTMENT)]} {
  set adjustment $::env(ROUTE_ADJUSTMENT)
}
set_global_routing_layer_adjustment $lane_signal_layers $adjustment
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

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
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
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $lane_top_layer \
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
# The database and DEF are written before extraction.
write_db $build/6_route.odb
write_def $build/6_route.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/6_route.v
puts "route: wrote $build/6_route.odb"

# Extract the parasitics
# The kit has one set of extraction rules, so SS and FF share one SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef

# Report timing on the extracted wires
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 > $reports/route_latency_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 1 > $reports/route_skew_$corner.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 > $reports/route_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/route_hold_FF.rpt
report_checks -path_delay min -scenes SS -group_path_count 10 -digits 1 > $reports/route_hold_SS.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
write_timing_summary $reports/route_timing.rpt route $clocks

# Stop on markers
if {$markers > 0 || $antennas > 0} {
  puts "route: the layout has $markers router markers and $antennas antenna violations"
  exit 1
}
