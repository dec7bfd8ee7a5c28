# Lane power grid

source flow/rxa_lane/settings.tcl
set build $::env(BUILD_DIR)

# Read the floorplan
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_db $build/2_floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the grid
# Rails follow the rows on M1 and M2. M5 straps every 5.4 um feed the rails,
# and M6 straps every 9.72 um carry the supply across and become the pins
# where the top's M7 straps land. Five M6 straps span the core evenly: with
# four every 10.8 um, 11 um of the core lay above the last one and the drop
# there reached 1.13% (run R2).
define_pdn_grid -name lane -voltage_domains CORE -pins $lane_supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 9.72 -offset 3.24
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Build the grid
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $build/3_pdn.odb
write_def $build/3_pdn.def
puts "pdn: wrote $build/3_pdn.odb"
