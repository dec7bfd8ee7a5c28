# Top power grid

source [file join [file dirname [info script]] settings.tcl]

# Read the floorplan
top_read_lefs
read_db $::env(BUILD_DIR)/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
# The partitions' own M7 straps go in at the routing stage, because the
# placer's result moved with any change to the grid (runs C1 and C3).
set final_grid 0
source [file join [file dirname [info script]] grid.tcl]

# Check that every partition, memory and cell is joined
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the grid
write_db $::env(BUILD_DIR)/3_pdn.odb
write_def $::env(BUILD_DIR)/3_pdn.def
puts "pdn: wrote $::env(BUILD_DIR)/3_pdn.odb"
