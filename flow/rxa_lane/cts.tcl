# Lane clock trees

source flow/rxa_lane/settings.tcl
source flow/common/timing.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)

# Read the placement at both corners
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/4_place.odb
read_sdc -mode func $::env(SDC)
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers

# Estimate clock wires on M5
# The kit's clock estimate is about 51 ohm/um, nearly three times M5's, and
# would build a deeper tree than the one that the router lays on M4 to M6.
set_wire_rc -clock -layer M5

# Build the trees
# SLVT buffers and leaves of up to 32 registers keep core_clk at about
# 110 ps at SS, about half of the 200 ps that a partition's tree may take.
# Skew is held to 30 ps, half of the partition's limit, because the tree
# builder would otherwise spend skew on slack.
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $tree_buffers \
  -max_skew 30 -sink_clustering_size 32 -sink_clustering_max_diameter 30

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
lane_time_words_from_pin 465
add_shift_mode $::env(SHIFT_SDC) [dict create SS $::env(LIBS_SS) FF $::env(LIBS_FF)]

# Repair setup and hold in both modes
# Hold keeps 10 ps in hand, because flat timing at the top reads hold inside
# a partition a few ps worse than the partition alone.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

# Legalize
detailed_placement
check_placement
global_connect

# Report the trees and timing
estimate_parasitics -placement
set clocks {core_clk rx_clk ring_clk}
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1 > $reports/cts_latency_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 1 > $reports/cts_skew_$corner.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 10 \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/cts_hold_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
write_timing_summary $reports/cts_summary.rpt cts $clocks

# Save the trees
write_db $build/5_cts.odb
write_def $build/5_cts.def
puts "cts: wrote $build/5_cts.odb"
