# Lane partition, functional mode

# Core clock
set core_period 709
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21.3 [get_clocks core_clk]

# Receive clock
set rx_period 1107
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 33.3 [get_clocks rx_clk]

# Ring clock
set ring_period 5000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]

# Hold uncertainty
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Hold scan_en at 0 because the chains shift only in the shift mode. The
# layout flow sets SDC_FREE_SCAN_ENABLE to 1, so that its hold repair also
# sees the shift paths.
set scan_free [expr {[info exists ::env(SDC_FREE_SCAN_ENABLE)] && $::env(SDC_FREE_SCAN_ENABLE)}]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers, loads and derates
source [file join [file dirname [info script]] rxa_lane.common.sdc]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set rx [at_mean_arrival rx_clk]
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Receive word
# The top carries rx_data from the die's south edge straight up into the
# partition through one port buffer and a short wire, so the partition takes
# the top's 445 ps plus 20 ps for that stage.
set_input_delay {*}$rx -max 465 [get_ports rx_data*]
set_input_delay {*}$rx -min 0 [get_ports rx_data*]

# Receive reset
set_input_delay {*}$rx -max [expr {$rx_period / 2.0}] [get_ports rx_rst_n]
set_input_delay {*}$rx -min 0 [get_ports rx_rst_n]

# Aligned lane outputs
# Each lane word goes from its register at the north edge to a register in
# the north band up to about 200 um away, so the top keeps 450 ps of the cycle.
set lane_outputs [get_ports {lane_data* lane_valid lane_start lane_phase* lane_marker lane_number* lane_lock lane_hunt}]
set_output_delay {*}$core -max 450 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Core reset and scan enable
set core_inputs [get_ports {core_rst_n scan_en}]
set_input_delay {*}$core -max [expr {$core_period / 2.0}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# Scan chains
# Each chain holds the registers of one clock: chains 0 to 3 core_clk,
# chain 4 rx_clk and chain 5 ring_clk. Each scan port is timed on the clock
# of its chain.
set chains [list 0 $core $core_period 1 $core $core_period 2 $core $core_period \
  3 $core $core_period 4 $rx $rx_period 5 $ring $ring_period]
foreach {chain outside period} $chains {
  set_input_delay {*}$outside -max [expr {$period / 2.0}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max [expr {$period / 2.0}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Register ring
# Neighbouring lanes join ring_out to ring_in across one channel. Each side
# assumes 3.0 ns of the 5 ns outside, so each partition keeps 2.0 ns and the
# channel gets the last 1.0 ns. Lane 0 takes ring_in from the west pin, whose
# budget is 2.0 ns, so the top keeps 1.0 ns for that wire too.
set_input_delay {*}$ring -max 3000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 3000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Ring reset and lane number
# The lane number only selects the ring node's address, so it is timed on
# ring_clk. The top ties it.
set ring_inputs [get_ports {ring_rst_n lane_id*}]
set_input_delay {*}$ring -max [expr {$ring_period / 2.0}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs

# Receive to core
# The FIFO's Gray write pointer enters two-stage synchronizers on core_clk,
# and its words are read only after the pointer has passed them. Bound both
# to one core cycle so that pointer bits stay within one read sample and the
# words settle before they are read, with no hold check between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Ring to core
# Ring registers are copied into core_clk two core cycles after their toggle
# has passed a synchronizer, so their values are stable when taken. Bound
# values and toggles to one core cycle, with no hold check between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring
# Status snapshots stay still from the request toggle until the ring has
# acknowledged them, and the toggles pass synchronizers on ring_clk. Bound
# snapshots and toggles to one core cycle, with no hold check between the
# clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Reset pins
# Each raw reset reaches only the first stages of its synchronizers, which
# sample it on their own clock, rx_rst_n on rx_clk and core_clk. Bound each
# pin to one cycle of its own clock, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Free scan enable
# When the layout flow leaves scan_en free, it reaches every scan flop and
# clock gate. It changes only between shift sequences, within the shift
# mode's 3 ns of a 10 ns scan cycle, so bound its paths to 7 ns rather than
# a core cycle, with no hold check against the receive clocks.
if {$scan_free} {
  set_max_delay 7000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks rx_clk]
}
