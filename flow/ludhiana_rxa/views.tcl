# Top hand-off views

# One corner is loaded in each session, because with several the fast view
# takes the slow clock-to-output and hides hold misses at the top.
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the routed layout and its parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# Write the timing view
write_timing_model -library_name ludhiana_rxa_$corner -cell_name ludhiana_rxa $views/ludhiana_rxa_$corner.lib
puts "views: wrote $views/ludhiana_rxa_$corner.lib"

# Write the outline, pins and constraints with the slow view
# The constraints are those of the timing views, so they lack the ports'
# driving cell.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ludhiana_rxa.lef
  write_sdc $views/ludhiana_rxa.sdc
  puts "views: wrote $views/ludhiana_rxa.lef and $views/ludhiana_rxa.sdc"
}
