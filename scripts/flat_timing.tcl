# Flat timing of the die

set corner $::env(CORNER)
set mode $::env(MODE)
puts "flat_timing: $mode mode at $corner"

# Read the libraries and both netlists
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ludhiana_rxa

# Stop on unlinked instances
# The linker leaves a module it can't find as a black box and only warns.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [$cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  puts "flat_timing: FAIL [llength $unlinked] unlinked instances, first [lindex $unlinked 0]"
  exit 1
}
set lanes [get_cells -filter "ref_name == rxa_lane" *]
if {![llength $lanes]} {
  puts "flat_timing: FAIL no rxa_lane copy in the top netlist"
  exit 1
}
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances, [llength $lanes] partition copies"

# Find the scan flops' enables
set scan_enables {}
foreach cell [all_registers -edge_triggered -cells] {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
  if {[llength $pin]} {
    lappend scan_enables $pin
  }
}

# Check what scan_en reaches
# Holding SE at 1 on the scan flops rather than on the port frees only the
# gates' SE pins, as long as scan_en reaches no other pin.
if {$mode eq "shift"} {
  if {![llength $scan_enables]} {
    puts "flat_timing: FAIL no scan flop found for shift mode"
    exit 1
  }
  set held {}
  foreach pin $scan_enables {
    dict set held [get_full_name $pin] 1
  }
  set other {}
  set gate_enables 0
  foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
    if {[dict exists $held [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "SE" && [string match ICG* [get_property [$pin instance] ref_name]]} {
      incr gate_enables
    } else {
      lappend other [get_full_name $pin]
    }
  }
  if {[llength $other]} {
    puts "flat_timing: FAIL scan_en reaches [llength $other] pins other than scan flop and clock gate enables, first [lindex $other 0]"
    exit 1
  }
}

# Read the parasitics, the partition once for each copy
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# Stop on unannotated nets
# The extractor writes no section for a net without loads, such as an
# unused adder carry, so only a driver with a load counts as missing.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "flat_timing: FAIL the parasitic annotation report can't be read"
  exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing] || $partial > 0} {
  puts "flat_timing: FAIL [llength $missing] loaded drivers unannotated, $partial partly, first [lindex $missing 0]"
  exit 1
}
puts "flat_timing: parasitics on every loaded net, [expr {$count - [llength $missing]}] drivers without loads left out"

# Move scan_en's case value to the scan flops
# With SE held at 1, the ICG's conditional fall arc from CLK to GCLK has a
# when condition that is true, and the timer then turns off the unconditional
# CLK to GCLK arc, so no rising edge passes a regional gate. The value is put
# on every scan flop's SE pin instead, and the gates' SE pins follow the free
# scan_en. It is moved before the port budgets are set, so that they count
# from the mean arrival of every register.
if {$mode eq "shift"} {
  rename set_case_analysis port_case_analysis
  proc set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_ports -quiet scan_en] eq $objects} {
      port_case_analysis $value $::scan_enables
      set ::scan_enable_value $value
    } else {
      port_case_analysis $value $objects
    }
  }
}

# Read the constraints
# The port budgets count from the mean clock arrival of this layout.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Restore the case analysis command
if {$mode eq "shift"} {
  rename set_case_analysis {}
  rename port_case_analysis set_case_analysis
  if {![info exists scan_enable_value] || $scan_enable_value ne "1"} {
    puts "flat_timing: FAIL the shift constraints set no case value of 1 on scan_en"
    exit 1
  }
  puts "flat_timing: SE held at 1 on [llength $scan_enables] scan flops, scan_en free at $gate_enables clock gates"
}

# Bound the partition's receive crossings
# The top's constraints time each lane by its Liberty view, which holds no
# path from rx_clk to core_clk, so the exception can't stand there. Flat,
# each copy's Gray pointers and FIFO words get the partition's own bound of
# one core cycle, with no hold check.
if {[llength [get_clocks -quiet rx_clk*]]} {
  set core_period [get_property [get_clocks core_clk] period]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk*] -to [get_clocks core_clk]
}

# Stop here for the clock figures
if {[info exists flat_session_only]} {
  return
}

# Read the slack figures
# A figure of 1e30 s stands for no timed path, which must not pass as slack.
proc slack_figures {side} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {![string is double -strict $worst] || abs($worst) >= 1e20 || ![string is double -strict $total]} {
    puts "flat_timing: FAIL no $side slack could be read (worst '$worst', total '$total')"
    exit 1
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [sta::endpoint_violation_count $side]]
}
lassign [slack_figures max] setup_worst setup_total setup_failing
lassign [slack_figures min] hold_worst hold_total hold_failing
puts [format "flat_timing: setup %.1f ps, %d failing, hold %.1f ps, %d failing" $setup_worst $setup_failing $hold_worst $hold_failing]

# Count the registers that no rising clock edge reaches
# Their paths go untimed, which no slack figure shows. Every flop of the
# design triggers on the rising edge.
set registers [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $registers {
  if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  set clocked "FAIL [llength $unclocked] of [llength $registers] register clock pins see no rising clock edge, first [lindex $unclocked 0]"
} else {
  set clocked "PASS every one of [llength $registers] register clock pins sees a rising clock edge"
}
puts "flat_timing: $clocked"

# Read the enable checks of the regional gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {![llength $gates]} {
  puts "flat_timing: FAIL no clock gate found"
  exit 1
}
set gate_rows {}
set ungated {}
foreach gate [lsort -dictionary [lmap gate $gates { get_full_name $gate }]] {
  set row [list $gate]
  foreach side {max min} {
    set ends [find_timing_paths -to [get_pins $gate/ENA] -path_delay $side]
    if {![llength $ends]} {
      lappend ungated "$gate/ENA $side"
      lappend row - -
      continue
    }
    lappend row [get_property [lindex $ends 0] slack] [get_name [get_property [lindex $ends 0] endpoint_clock]]
  }
  lappend gate_rows $row
}
if {[llength $ungated]} {
  set gating "FAIL [llength $ungated] of [expr {2 * [llength $gates]}] clock gate enable checks untimed, first [lindex $ungated 0]"
} else {
  set gating "PASS setup and hold timed at the enable of every one of [llength $gates] clock gates"
}
puts "flat_timing: $gating"
foreach row $gate_rows {
  lassign $row gate setup clock hold
  puts [format "flat_timing: %s/ENA setup %s, hold %s" $gate \
    [expr {$setup eq "-" ? "untimed" : [format "%.1f ps" $setup]}] \
    [expr {$hold eq "-" ? "untimed" : [format "%.1f ps" $hold]}]]
}

# Write the report
set report [open $::env(REPORT) w]
puts $report "Flat timing of ludhiana_rxa, $mode mode at $corner, [llength $lanes] partition copies"
if {[llength [get_clocks -quiet rx_clk*]]} {
  puts $report "Receive crossings bound to one core cycle in each copy, as in the partition's constraints"
}
if {$mode eq "shift"} {
  puts $report "SE held at 1 on every one of [llength $scan_enables] scan flops instead of on the scan_en port;"
  puts $report "the SE pins of the $gate_enables clock gates follow the free scan_en"
}
puts $report "\n$clocked\n$gating\n"
puts $report [format "%-6s %12s %12s %10s" check worst_ps tns_ps failing]
puts $report [format "%-6s %12.1f %12.1f %10d" setup $setup_worst $setup_total $setup_failing]
puts $report [format "%-6s %12.1f %12.1f %10d" hold $hold_worst $hold_total $hold_failing]

# Add the clock gate enables
puts $report "\nClock gate enables"
puts $report [format "%-24s %-10s %10s %10s" gate clock setup_ps hold_ps]
foreach row $gate_rows {
  lassign $row gate setup clock hold hold_clock
  if {$clock eq "-"} {
    set clock $hold_clock
  }
  puts $report [format "%-24s %-10s %10s %10s" $gate $clock \
    [expr {$setup eq "-" ? "untimed" : [format "%.1f" $setup]}] \
    [expr {$hold eq "-" ? "untimed" : [format "%.1f" $hold]}]]
}

# Add the five worst paths of each kind
foreach {check side} {setup max hold min} {
  set ends [lrange [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1] 0 4]
  puts $report "\nFive worst $check paths"
  set endpoints {}
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    lappend endpoints $endpoint
    puts $report [format "%10.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name $endpoint]]
  }
  set paths($side) $endpoints
}
close $report
foreach side {max min} {
  report_checks -path_delay $side -to $paths($side) -sort_by_slack -group_path_count 5 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $::env(REPORT)
}
puts "flat_timing: wrote $::env(REPORT)"
exit [expr {[llength $unclocked] + [llength $ungated] > 0}]
