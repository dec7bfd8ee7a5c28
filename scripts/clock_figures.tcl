# Clock figures of the die

# Load the flat session of the timing script
set flat_session_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set results {}

# Record one result
# A limit given for SS alone is only reported at the other corners.
proc check {name value limit where} {
  if {$limit eq ""} {
    set line [format "INFO %s: %.1f ps, %s" $name $value $where]
  } else {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    set line [format "%s %s: %.1f ps, limit %s ps, %s" $verdict $name $value $limit $where]
  }
  puts "clock_figures: $line"
  lappend ::results $line
}

# Record one design goal
# A goal is reported beside the limit and fails nothing.
proc goal {name value target where} {
  set verdict [expr {$value <= $target ? "GOAL MET" : "GOAL MISSED"}]
  set line [format "%s %s: %.1f ps, goal %s ps, %s" $verdict $name $value $target $where]
  puts "clock_figures: $line"
  lappend ::results $line
}

# Early and late arrival of the rising clock edge at a pin, in ps
# A pin that no rising edge reaches reads as infinite.
proc clock_arrival {pin} {
  set times {}
  foreach side {min max} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e20} {
      error "clock_figures: no clock arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  return $times
}

# Input pins of some cells that a clock reaches
proc clock_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Measure every register's clock
# Sinks are the edge-triggered flops and the SRAM clock pins. Clock gates
# are left out. A slack query updates the arrivals first, because the pin
# queries below read them as they stand.
with_output_to_variable timing_update {
  report_worst_slack -max
}
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
set sram_pins [lmap pin [clock_pins $srams] { get_full_name $pin }]
set sinks {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [clock_pins $srams]] {
  set name [get_full_name $pin]
  if {[dict exists $sinks $name]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "clock_figures: FAIL [get_full_name $pin] is reached by [llength $clocks] clocks"
    exit 1
  }
  lassign [clock_arrival $pin] early late
  dict set sinks $name [list [get_name [lindex $clocks 0]] $early $late [expr {($early + $late) / 2.0}]]
}

# Split off the top's own registers
# The top's sign-off times each partition by its Liberty view and leaves the
# SRAM clock pins out of its sinks.
set lane_prefixes [lmap lane $lanes { string cat [get_full_name $lane] / }]
set top_sinks {}
set own {}
foreach name [dict keys $sinks] {
  if {$name in $sram_pins} {
    continue
  }
  set inside 0
  foreach prefix $lane_prefixes {
    if {[string first $prefix $name] == 0} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    lappend top_sinks $name
    dict set own $name 1
  }
}
if {![llength $top_sinks]} {
  puts "clock_figures: FAIL no register of the top's own found"
  exit 1
}
puts "clock_figures: [dict size $sinks] register clock pins, [llength $srams] SRAMs"

# Gather each clock's mid arrivals
set mid {}
dict for {name sink} $sinks {
  lassign $sink clock early late middle
  dict lappend mid $clock $middle
}
foreach clock [dict keys $mid] {
  set values [dict get $mid $clock]
  set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set top_mid {}
foreach name $top_sinks {
  lassign [dict get $sinks $name] clock early late middle
  dict lappend top_mid $clock $middle
}
foreach clock [dict keys $top_mid] {
  set values [dict get $top_mid $clock]
  set top_mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Find the latest and earliest of a set of sinks
# Field 2 of a sink is its late arrival and field 3 its mid arrival.
proc extremes {names field} {
  set ranked [lsort -real -index 1 [lmap name $names {
    list $name [lindex [dict get $::sinks $name] $field]
  }]]
  return [list [lindex $ranked end] [lindex $ranked 0]]
}

# Check the core_clk insertion delay
set core_sinks [dict keys [dict filter $sinks script {name sink} {
  expr {[lindex $sink 0] eq "core_clk"}
}]]
if {![llength $core_sinks]} {
  puts "clock_figures: FAIL no core_clk register found"
  exit 1
}
set at_ss [expr {$corner eq "SS"}]
lassign [extremes $core_sinks 2] latest
check "core_clk insertion" [lindex $latest 1] [expr {$at_ss ? 646 : ""}] \
  "latest at [lindex $latest 0] over [llength $core_sinks] sinks"

# Check the regional gate enable registers
set enables [get_cells -quiet {u_clock.lane_gate_enable* u_clock.port_gate_enable*}]
set enable_pins [lmap pin [clock_pins $enables] { get_full_name $pin }]
if {![llength $enable_pins]} {
  puts "clock_figures: FAIL no regional gate enable register found"
  exit 1
}
lassign [extremes $enable_pins 2] latest
check "gate enable arrival" [lindex $latest 1] [expr {$at_ss ? 500 : ""}] \
  "latest at [lindex $latest 0] over [llength $enable_pins] registers"

# Check the core_clk skew, block-wide and in each copy
lassign [extremes $core_sinks 3] latest earliest
check "core_clk skew" [expr {[lindex $latest 1] - [lindex $earliest 1]}] 120 \
  "[lindex $latest 0] after [lindex $earliest 0]"
lassign [extremes $top_sinks 3] latest earliest
check "skew of the top's own registers, all clocks" [expr {[lindex $latest 1] - [lindex $earliest 1]}] "" \
  "[lindex $latest 0] after [lindex $earliest 0], [llength $top_sinks] flops"
foreach lane $lanes {
  set prefix "[get_full_name $lane]/"
  set lane_sinks [lsearch -all -inline -glob $core_sinks "$prefix*"]
  if {![llength $lane_sinks]} {
    puts "clock_figures: FAIL no core_clk flop in $prefix"
    exit 1
  }
  lassign [extremes $lane_sinks 3] latest earliest
  check "core_clk skew in [get_full_name $lane]" [expr {[lindex $latest 1] - [lindex $earliest 1]}] 60 \
    "[lindex $latest 0] after [lindex $earliest 0], [llength $lane_sinks] flops"

  # Measure each copy as the partition's own sign-off does
  # Every register of the copy counts, on all of its clocks, from the copy's
  # clock pins. A hierarchical pin carries no arrival, so the pin's driver
  # stands in for it. Note that the partition's own run starts each clock at
  # a port behind the SDC's driving cell, which this figure can't match.
  set references {}
  foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
    foreach driver [get_fanin -to $pin -flat -levels 1] {
      set direction [get_property $driver direction]
      if {[get_property $driver is_port] ? $direction ne "input" : $direction ne "output"} {
        continue
      }
      foreach clock [get_property $driver clocks] {
        lassign [clock_arrival $driver] early late
        dict set references [get_name $clock] [expr {($early + $late) / 2.0}]
      }
    }
  }
  set from_pins {}
  foreach name [dict keys $sinks "$prefix*"] {
    lassign [dict get $sinks $name] clock early late middle
    if {![dict exists $references $clock]} {
      puts "clock_figures: FAIL no clock pin of [get_full_name $lane] carries $clock to $name"
      exit 1
    }
    lappend from_pins [list $name [expr {$middle - [dict get $references $clock]}]]
  }
  set from_pins [lsort -real -index 1 $from_pins]
  check "skew in [get_full_name $lane], all clocks from its pins" \
    [expr {[lindex $from_pins end 1] - [lindex $from_pins 0 1]}] "" \
    "[lindex $from_pins end 0] after [lindex $from_pins 0 0], [llength $from_pins] flops on [dict size $references] clocks"
}

# Find the registers on port paths
# Inputs give the capturing clock pin of each endpoint, or every clock pin of
# the register where a delay bound stands in for its clock. Outputs give the
# launching clock pins in their fan-in.
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
               -group_path_count 1000000 -endpoint_path_count 1] {
  set port [get_full_name [get_property $end startpoint]]
  set pins [get_property $end endpoint_clock_pin]
  if {![llength $pins]} {
    set pins [clock_pins [get_cells -of_objects [get_property $end endpoint]]]
  }
  foreach pin $pins {
    dict set port_registers [get_full_name $pin] $port
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -flat -startpoints_only] {
    dict set port_registers [get_full_name $pin] [get_full_name $port]
  }
}

# Check the port registers against their clock's mean arrival
# Ports fed straight through and clock gates are no sinks and are passed over.
set offsets {}
set passed_over 0
dict for {name port} $port_registers {
  if {![dict exists $sinks $name]} {
    incr passed_over
    continue
  }
  lassign [dict get $sinks $name] clock early late middle
  set offset [expr {$middle - $mean($clock)}]
  lappend offsets [list $name $clock $port $middle $offset [expr {abs($offset)}]]
}
if {![llength $offsets]} {
  puts "clock_figures: FAIL no register found on a port path"
  exit 1
}
puts "clock_figures: [llength $offsets] registers on port paths, $passed_over other startpoints and endpoints passed over"
set offsets [lsort -real -decreasing -index 5 $offsets]
set worst [lindex $offsets 0]
goal "port register offset against the mean of all sinks" [lindex $worst 5] 30 \
  [format "%s on %s, %.1f ps from the %s mean, over %d registers" [lindex $worst 0] \
    [lindex $worst 2] [lindex $worst 4] [lindex $worst 1] [llength $offsets]]

# Measure the top's port registers as its sign-off does
# Only the top's own registers count, both on port paths and in the mean.
set top_offsets {}
foreach offset $offsets {
  lassign $offset name clock port middle
  if {[dict exists $own $name]} {
    set gap [expr {$middle - $top_mean($clock)}]
    lappend top_offsets [list $name $clock $port $middle $gap [expr {abs($gap)}]]
  }
}
if {![llength $top_offsets]} {
  puts "clock_figures: FAIL no register of the top's own found on a port path"
  exit 1
}
set top_offsets [lsort -real -decreasing -index 5 $top_offsets]
foreach clock [lsort -dictionary [array names top_mean]] {
  set worst [lsearch -inline -index 1 $top_offsets $clock]
  if {$worst eq ""} {
    continue
  }
  set limit [format %.2f [expr {0.05 * [get_property [get_clocks $clock] period]}]]
  check "port register offset against the mean of the top's own registers on $clock" [lindex $worst 5] $limit \
    [format "%s on %s, %.1f ps from the mean of the top's own %s registers, over %d registers" \
      [lindex $worst 0] [lindex $worst 2] [lindex $worst 4] $clock \
      [llength [lsearch -all -index 1 $top_offsets $clock]]]
}

# Write the report
set failed [llength [lsearch -all $results FAIL*]]
set passed [llength [lsearch -all $results PASS*]]
set report [open $::env(REPORT) w]
puts $report "Clock figures of ludhiana_rxa, $mode mode at $corner, flat with [llength $lanes] partition copies"
puts $report "Insertion and gate enable arrival are late arrivals. Skew and port register"
puts $report "offsets use the mid arrival (early + late) / 2. Sinks are edge-triggered flops"
puts $report "and SRAM clock pins, without clock gates, and each clock's mean is taken over"
puts $report "all of its sinks, those in the partition copies included. The limits on"
puts $report "insertion and gate enable arrival hold at SS."
puts $report ""
puts $report "The INFO lines follow the sign-off's definitions. Skew there is the spread of"
puts $report "mid arrivals over every register of the level, on all clocks together. Inside a"
puts $report "copy it is counted from the copy's clock pins, as in the partition's own run,"
puts $report "and at the top over the top's own flops alone. Port register offsets there use"
puts $report "the top's own flops, on port paths and in each clock's mean.\n"
puts $report [join $results "\n"]
puts $report "\n$passed passed, $failed failed"
puts $report "\nMean mid arrival of each clock"
puts $report [format "%-10s %8s %10s %10s %12s" clock sinks mean_ps top_sinks top_mean_ps]
foreach clock [lsort -dictionary [array names mean]] {
  if {[info exists top_mean($clock)]} {
    set top [format "%10d %12.1f" [llength [dict get $top_mid $clock]] $top_mean($clock)]
  } else {
    set top [format "%10s %12s" - -]
  }
  puts $report [format "%-10s %8d %10.1f %s" $clock [llength [dict get $mid $clock]] $mean($clock) $top]
}
puts $report "\nPort registers, largest offset first"
puts $report [format "%-10s %10s %10s  %-24s %s" clock mid_ps offset_ps port register]
foreach offset $offsets {
  lassign $offset name clock port middle off
  puts $report [format "%-10s %10.1f %10.1f  %-24s %s" $clock $middle $off $port $name]
}
close $report
puts "clock_figures: $passed passed, $failed failed, wrote $::env(REPORT)"
exit [expr {$failed > 0}]
