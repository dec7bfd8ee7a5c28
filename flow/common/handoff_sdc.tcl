# Hand-off constraints of one mode

set build $::env(BUILD_DIR)
set mode $::env(MODE)
set sdc_file $::env(HANDOFF_SDC)
puts "handoff: $mode constraints of [file tail $build] at $::env(CORNER)"

# Clear the flow's constraint switches
# The hand-off constraints keep the ports' driving cell, and the functional
# mode holds scan_en at 0, so neither switch may come in from the caller.
unset -nocomplain ::env(SDC_TIMING_VIEWS) ::env(SDC_FREE_SCAN_ENABLE)

# Read the routed layout and its parasitics
# The parasitics come first, so that the port budgets are referred to the
# register nearest the mean clock arrival on the extracted wires.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the resolved constraints
file mkdir [file dirname $sdc_file]
write_sdc $sdc_file
puts "handoff: wrote $sdc_file"
