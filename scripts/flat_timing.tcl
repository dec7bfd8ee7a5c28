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

# Read the constraints
# The port budgets count from the mean clock arrival of this layout.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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

# Write the report
set report [open $::env(REPORT) w]
puts $report "Flat timing of ludhiana_rxa, $mode mode at $corner, [llength $lanes] partition copies"
if {[llength [get_clocks -quiet rx_clk*]]} {
  puts $report "Receive crossings bound to one core cycle in each copy, as in the partition's constraints"
}
puts $report "\n$clocked\n"
puts $report [format "%-6s %12s %12s %10s" check worst_ps tns_ps failing]
puts $report [format "%-6s %12.1f %12.1f %10d" setup $setup_worst $setup_total $setup_failing]
puts $report [format "%-6s %12.1f %12.1f %10d" hold $hold_worst $hold_total $hold_failing]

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
exit [expr {[llength $unclocked] > 0}]
