# Lane abstract

# One corner is loaded in each session, because with several the fast view
# takes the slow clock-to-output and hides hold misses at the top.
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set abstract $::env(ABSTRACT_DIR)
file mkdir $abstract

# Read the placement
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $build/4_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name rxa_lane_$corner -cell_name rxa_lane $abstract/rxa_lane_$corner.lib
puts "abstract: wrote $abstract/rxa_lane_$corner.lib"

# Write the outline and pins with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract/rxa_lane.lef
  puts "abstract: wrote $abstract/rxa_lane.lef"
}
