# Lane ECO: extraction and timing

source flow/rxa_lane/settings.tcl
source flow/common/timing.tcl
source flow/common/eco_timing.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set clocks {core_clk rx_clk ring_clk}
file mkdir $reports

# Read the change at both corners, as the partition's own ECO stage does
# The wires of the changed nets are taken from the routed DEF into the
# database of the change itself, which keeps release 2.0's order of pins and
# cells; a database read back from DEF would write its abstract with the
# supply pins first.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START_DB)
source $::env(ECO_WIRES)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
lane_time_words_from_pin 465
add_shift_mode $::env(SHIFT_SDC) [dict create SS $::env(LIBS_SS) FF $::env(LIBS_FF)]

# Save the final layout
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/6_final.v
puts "spare_eco_final: wrote $build/6_final.odb"

# Extract the parasitics as the flow does
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# Report timing
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 > $reports/final_latency_$corner.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/final_hold_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
write_timing_summary $reports/final_timing.rpt final $clocks

# Time every changed net
set nets [read_names $::env(ECO_NETS)]
lassign [write_changed_net_slacks $reports/changed_nets.rpt $nets {SS FF shift_SS shift_FF}] setup hold
foreach net $nets {
  report_checks -path_delay max -scenes SS -through [get_nets $net] -digits 1 >> $reports/changed_setup_SS.rpt
  report_checks -path_delay min -scenes FF -through [get_nets $net] -digits 1 >> $reports/changed_hold_FF.rpt
}
if {$setup < 0 || $hold < 0} {
  puts "spare_eco_final: FAIL a changed net misses timing"
  exit 1
}
