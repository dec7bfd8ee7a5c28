# Top, functional mode

# Core clock
set core_period 709
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21.3 [get_clocks core_clk]

# Receive clocks, one for each lane
set rx_period 1107
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 33.3 [get_clocks rx_clk$lane]
}

# Ring clock
set ring_period 5000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]

# Hold uncertainty
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Hold scan_en at 0 because the chains shift only in the shift mode. The
# regional gates then follow their enables, whose gating checks are timed
# here. The layout flow sets SDC_FREE_SCAN_ENABLE to 1, so that its hold
# repair also sees the shift paths.
set scan_free [expr {[info exists ::env(SDC_FREE_SCAN_ENABLE)] && $::env(SDC_FREE_SCAN_ENABLE)}]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers, loads and derates
source [file join [file dirname [info script]] ludhiana_rxa.common.sdc]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Receive words and resets
for {set lane 0} {$lane < 8} {incr lane} {
  set rx($lane) [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$rx($lane) -max 445 [get_ports rx_data$lane*]
  set_input_delay {*}$rx($lane) -min 0 [get_ports rx_data$lane*]
  set_input_delay {*}$rx($lane) -max [expr {$rx_period / 2.0}] [get_ports rx_rst_n$lane]
  set_input_delay {*}$rx($lane) -min 0 [get_ports rx_rst_n$lane]
}

# Decoder codewords
set_output_delay {*}$core -max 320 [get_ports cw*]
set_output_delay {*}$core -min 0 [get_ports cw*]

# Corrected blocks
set_input_delay {*}$core -max 320 [get_ports cb*]
set_input_delay {*}$core -min 0 [get_ports cb*]

# MAC blocks
set_output_delay {*}$core -max 390 [get_ports mac*]
set_output_delay {*}$core -min 0 [get_ports mac*]

# Core reset and scan enable
set core_inputs [get_ports {core_rst_n scan_en}]
set_input_delay {*}$core -max [expr {$core_period / 2.0}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# Scan chains
# Each chain holds the registers of one clock. Lane k has chains 6k to 6k+5,
# of which 6k to 6k+3 are on core_clk, 6k+4 on rx_clk<k> and 6k+5 on
# ring_clk. The top's own chains 48 to 54 are on core_clk and 55 on ring_clk.
# Each scan port is timed on the clock of its chain.
set chains {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach chain {0 1 2 3} {
    lappend chains [expr {6 * $lane + $chain}] $core $core_period
  }
  lappend chains [expr {6 * $lane + 4}] $rx($lane) $rx_period
  lappend chains [expr {6 * $lane + 5}] $ring $ring_period
}
foreach chain {48 49 50 51 52 53 54} {
  lappend chains $chain $core $core_period
}
lappend chains 55 $ring $ring_period
foreach {chain outside period} $chains {
  set_input_delay {*}$outside -max [expr {$period / 2.0}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max [expr {$period / 2.0}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Register ring
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Ring reset
set_input_delay {*}$ring -max [expr {$ring_period / 2.0}] [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Ring to core
# Ring registers of the clock node are copied into core_clk two core cycles
# after their toggle has passed a synchronizer, so their values are stable
# when taken. Bound values and toggles to one core cycle, with no hold check
# between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring
# Port status and gate states are held still from the request toggle until
# the ring has acknowledged them, and the toggles pass synchronizers on
# ring_clk. Bound snapshots and toggles to one core cycle, with no hold check
# between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Reset pins
# Each raw reset reaches only the first stages of synchronizers, here and in
# the lanes, which sample it on their own clock. Bound each pin to one cycle
# of its own clock, with no hold check. The bound on core_rst_n is two
# cycles, because it also counts the pin's input delay and the mean register
# clock arrival that the delay is referred to, about 850 ps at SS, which
# leaves the wire most of a cycle.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n*]
set_false_path -hold -from [get_ports rx_rst_n*]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Free scan enable
# When the layout flow leaves scan_en free, it reaches every scan flop and
# clock gate. It changes only between shift sequences, within the shift
# mode's 3 ns of a 10 ns scan cycle, so bound its paths to 7 ns rather than
# a core cycle, with no hold check against the receive clocks.
if {$scan_free} {
  set_max_delay 7000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks rx_clk*]
}
