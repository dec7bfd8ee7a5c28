# Top placement

source [file join [file dirname [info script]] settings.tcl]

# Read the grid and the constraints
top_read_lefs
top_read_libraries
read_db $::env(BUILD_DIR)/3_pdn.odb
read_sdc $::env(SDC)
top_set_wire_values
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Spread the cells
global_placement -timing_driven -density $top_density

# Add the spare groups
# They go in after global placement and stand fixed, as in the partition.
# Their flops take the clock net of the nearest register behind a regional
# gate, which is a port gate's: a lane gate's net ends on its partition pin,
# and the tree stage builds no tree below it.
set spare_grid $top_spare_grid
set spare_area [top_spare_area]
set spare_clock_nets {}
foreach gate $top_gate_order {
  set gate_cell [[ord::get_db_block] findInst $gate.u_icg]
  lappend spare_clock_nets [[[$gate_cell findITerm GCLK] getNet] getName]
}
source [file join [file dirname [info script]] .. common spares.tcl]

# Stitch the top's own scan chains by location
set scan_chains $top_scan_chains
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Buffer the inputs
# Each input then meets one buffer before any logic, partition or memory pin.
# The receive words' buffers take the four rows under their partition.
buffer_ports -inputs

# Release the pipeline guides
# Buffers that placement adds join the group of the register they drive, and
# legalization would pull them back into its box, away from the far end of
# their wire. The registers keep the places that the guides gave them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Repair slew, load and setup, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing at SS
estimate_parasitics -placement
report_tns > $reports/place_tns.rpt
report_wns > $reports/place_wns.rpt
report_checks -path_delay max -format slack_only > $reports/place_groups.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout net} \
  -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 20 \
  -fields {slew capacitance fanout net} -digits 1 > $reports/place_core_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/place_endpoints.rpt
report_design_area > $reports/place_area.rpt

# Report the enables of the regional clock gates
# The summary lists both enables of all ten gates, then each gate's worst path.
set enables {}
foreach gate $top_gate_order {
  lappend enables {*}[get_pins -filter "direction == input" ${gate}*/ENA]
  lappend enables {*}[get_pins -filter "direction == input" ${gate}*/SE]
}
if {[llength $enables] != 2 * [llength $top_gate_order]} {
  error "place: found [llength $enables] enable pins on [llength $top_gate_order] clock gates"
}
set gate_report $reports/place_gates.rpt
report_checks -path_delay max -to $enables -format end -group_path_count 20 \
  -endpoint_path_count 1 > $gate_report
foreach gate $top_gate_order {
  report_checks -path_delay max -to [get_pins ${gate}*/ENA] -format full_clock \
    -digits 1 >> $gate_report
}

puts "place: worst negative slack [format %.1f [worst_negative_slack -max]] ps"
puts "place: total negative slack [format %.1f [total_negative_slack -max]] ps"

# Save the placement
write_db $::env(BUILD_DIR)/4_place.odb
write_def $::env(BUILD_DIR)/4_place.def
write_verilog $::env(BUILD_DIR)/4_place.v
puts "place: wrote $::env(BUILD_DIR)/4_place.odb"
