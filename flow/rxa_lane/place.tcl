# Lane placement

source flow/rxa_lane/settings.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

# Read the grid
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_db $build/3_pdn.odb
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers

# Buffer the ports
# Each port that switches gets its own buffer beside the pin, so that the
# top sees one known load and drive.
buffer_ports -inputs -outputs

# Place the cells
global_placement -timing_driven -density 0.70

# Add the spare groups
# They go in after global placement, so that the outline and the functional
# cells' places follow from the functional cells alone. They stand fixed, and
# legalization moves the functional cells off them. Their flops take the
# core clock and join the core_clk chains.
set core [[ord::get_db_block] getCoreArea]
set spare_grid $lane_spare_grid
set spare_area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}]
set spare_clock_nets {core_clk}
source flow/common/spares.tcl

# Stitch the scan chains by location
set scan_chains $lane_scan_chains
source flow/common/scan_stitch.tcl

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area > $reports/place_area.rpt
report_wns > $reports/place_wns.rpt
report_tns >> $reports/place_wns.rpt
foreach clock {core_clk rx_clk ring_clk} {
  report_checks -path_group $clock -path_delay max -group_path_count 20 \
    -fields {slew capacitance fanout} -digits 1 > $reports/place_$clock.rpt
}
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Sum up the worst slack of each clock
set summary [open $reports/place_summary.rpt w]
foreach clock {core_clk rx_clk ring_clk} {
  set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  set line [format "%-10s worst setup slack %8.1f ps at %s" $clock [expr {[$path slack] * 1e12}] \
    [get_full_name [$path endpoint]]]
  puts $summary $line
  puts "place: $line"
}
close $summary

# Save the placement
write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
puts "place: wrote $build/4_place.odb"
