# Lane partition, scan shift

# Scan clock on every clock input
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan enable
# Hold scan_en at 1 because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# Drivers, loads and derates
source [file join [file dirname [info script]] rxa_lane.common.sdc]

# Tester timing
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 3000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# Scan flop data inputs
# With scan_en at 1 every scan flop takes SI, so its D input is never
# captured in this mode. Drop the hold checks from registers to D, which
# between clock trees of different depth would show paths that cannot fail.
# The functional mode times the same paths within each clock, and ports keep
# their hold checks here. The floorplan check's scan_enable item proves on
# each placed layout that every scan flop's SE is driven from scan_en.
set scan_data [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]
if {[llength $scan_data]} {
  set_false_path -hold -from [all_registers] -to $scan_data
}
