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
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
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
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "SE" && [string match ICG* [get_property $cell ref_name]]} {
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
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing] || $partial > 0} {
  puts "flat_timing: FAIL [llength $missing] loaded drivers unannotated, $partial partly, first [lindex $missing 0]"
  exit 1
}
puts "flat_timing: parasitics on every loaded net, [expr {$count - [llength $missing]}] drivers without loads left out"

# Record the case values that the constraints set
# The hand-off shift constraints hold SE at 1 on the top's own scan flops
# rather than on the scan_en port, because with SE held at 1 the ICG's
# conditional fall arc from CLK to GCLK has a when condition that is true,
# and OpenSTA then turns off the unconditional CLK to GCLK arc, so no rising
# edge would pass a regional gate. The gates' SE pins follow the free
# scan_en.
set held_enables {}
set scan_en_port [get_ports scan_en]
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  foreach object $objects {
    if {$object eq $::scan_en_port} {
      set ::scan_en_value $value
    } elseif {$value eq "1" && [get_property $object lib_pin_name] eq "SE"} {
      dict set ::held_enables [get_full_name $object] 1
    }
  }
  sdc_set_case_analysis $value $objects
}

# Read the stated latencies of the hand-off constraints
# The comment block at their head gives each clock's mean latency at the
# corner, which the port delays already hold.
set handoff_sdc $::env(HANDOFF_SDC)
if {![file readable $handoff_sdc]} {
  puts "flat_timing: FAIL no hand-off constraints $handoff_sdc"
  exit 1
}
set channel [open $handoff_sdc]
set stated {}
foreach line [split [read $channel] "\n"] {
  if {![string match #* $line]} {
    break
  }
  if {[regexp {^# (\S+) +([A-Z]+) +(-?[0-9.]+) +([0-9]+)$} $line -> clock at value registers]} {
    if {$at ne $corner} {
      puts "flat_timing: FAIL $handoff_sdc states $clock at $at, not at $corner"
      exit 1
    }
    dict set stated $clock $value
  }
}
close $channel
if {![dict size $stated]} {
  puts "flat_timing: FAIL $handoff_sdc states no clock latency at $corner"
  exit 1
}
set session_sdc $::env(SDC)

# Record the reference pin of every port delay read
# None may be left in the hand-off constraints. A delay without one counts
# from the clock edge at the port.
set applied {}
proc record_reference {words} {
  set clock ""
  set pin none
  for {set i 0} {$i < [llength $words]} {incr i} {
    switch -- [lindex $words $i] {
      -clock {
        set clock [get_name [get_clocks [lindex $words [incr i]]]]
      }
      -reference_pin {
        set pin [get_full_name [get_pins [lindex $words [incr i]]]]
      }
    }
  }
  if {$clock ne ""} {
    dict set ::applied $clock $pin 1
  }
}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND sdc_$command] {
    record_reference $args
    uplevel 1 [list COMMAND {*}$args]
  }]
}

# Read the constraints
# They are the hand-off constraints of the mode at this corner, written on
# the routed top with the partitions as timing models.
set ::clock_tree_built 1
read_sdc $session_sdc
set_propagated_clock [all_clocks]

# Restore the constraint commands
foreach command {set_input_delay set_output_delay set_case_analysis} {
  rename $command {}
  rename sdc_$command $command
}

# Hold SE at 1 in every partition copy
# The shift constraints must hold it on every scan flop of the top and
# leave scan_en free. Each copy is one cell there, so its scan flops get the
# same value here.
set enable_faults {}
if {$mode eq "shift"} {
  if {[info exists scan_en_value]} {
    lappend enable_faults "the shift constraints hold scan_en at $scan_en_value on the port, not on the scan flops"
  }
  set top_enables 0
  set copy_enables {}
  set loose {}
  foreach pin $scan_enables {
    set name [get_full_name $pin]
    if {[llength [split $name /]] > 2} {
      lappend copy_enables $pin
    } elseif {[dict exists $held_enables $name]} {
      incr top_enables
    } else {
      lappend loose $name
    }
  }
  if {!$top_enables || [llength $loose]} {
    lappend enable_faults "the shift constraints hold SE at 1 on $top_enables scan flops of the top, [llength $loose] left free, first [lindex $loose 0]"
  }
  foreach fault $enable_faults {
    puts "flat_timing: FAIL $fault"
  }
  set_case_analysis 1 $copy_enables
  puts "flat_timing: SE held at 1 on $top_enables scan flops by the constraints and on [llength $copy_enables] in the partition copies, scan_en free at $gate_enables clock gates"
}
if {![dict size $applied]} {
  puts "flat_timing: FAIL the constraints set no port delay"
  exit 1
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

# Drop hold into the scan flops' D pins in every copy
# The hand-off shift constraints list the top's own scan flops, and name each
# partition copy as one cell, which has no register of its own here. Both
# levels' shift constraints drop these checks, because with scan_en at 1 no
# scan flop captures D.
if {$mode eq "shift"} {
  set scan_data [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]
  set_false_path -hold -from [all_registers] -to $scan_data
}

# Stop here for the clock figures
if {[info exists flat_session_only]} {
  return
}

# Compare the stated latencies with the flat mean
# Every port delay must count from the clock edge at the port, and each
# stated latency must be the flat mean over the top's own registers and
# memories within 1 ps. The hand-off session times the partitions by
# their timing models, which load the trunk a little differently. A slack
# query updates the arrivals first.
with_output_to_variable timing_update {
  report_worst_slack -max
}
set reference_rows {}
set strays {}
foreach clock [lsort -dictionary [lsort -unique [concat [dict keys $applied] [dict keys $stated]]]] {
  set pins [expr {[dict exists $applied $clock] ? [lsearch -all -inline -not [dict keys [dict get $applied $clock]] none] : {}}]
  if {[llength $pins]} {
    lappend strays "$clock has port delays from [join $pins {, }], not from its port"
    continue
  }
  if {![dict exists $stated $clock]} {
    puts "flat_timing: $clock has no stated latency, its budgets count from the clock edge at the port"
    lappend reference_rows [list $clock - - -]
    continue
  }
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[llength [split $name /]] != 2} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
      continue
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {![llength $times]} {
    lappend strays "$clock reaches no register of the top, but the hand-off constraints state a latency"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set value [dict get $stated $clock]
  lappend reference_rows [list $clock $value [format %.1f $mean] [llength $times]]
  if {abs($mean - $value) > 1.0} {
    lappend strays [format "%s states %.1f ps, but the flat mean over %d registers and memories of the top is %.1f ps" \
      $clock $value [llength $times] $mean]
    continue
  }
  puts [format "flat_timing: %s port delays hold %.1f ps, the flat mean over %d registers and memories of the top is %.1f ps" \
    $clock $value [llength $times] $mean]
}
if {[llength $strays]} {
  set referenced_check "FAIL [llength $strays] clocks off the stated latency, first [lindex $strays 0]"
} else {
  set referenced_check "PASS every one of [llength $reference_rows] clocks counts its port budgets from the clock port, with the latency stated within 1 ps of the flat mean"
}
puts "flat_timing: $referenced_check"

# Read the slack figures
# A report that shows no number stands for no timed path, which must not
# pass as slack. The report command is passed as a list, because OpenSTA
# runs the body of with_output_to_variable in a scope of its own.
proc slack_figure {command side} {
  with_output_to_variable text [list $command -$side -digits 3]
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} $text -> value]} {
    puts "flat_timing: FAIL $command -$side can't be read: [string trim $text]"
    exit 1
  }
  return $value
}

# Find the failing endpoints of each side
# Every endpoint below 0 ps is listed with the start of its worst path.
proc failing_paths {side} {
  set rows {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -sort_by_slack \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack < 0} {
      lappend rows [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return [lsort -real -index 0 $rows]
}
foreach {check side} {setup max hold min} {
  set worst($check) [slack_figure report_worst_slack $side]
  set total($check) [slack_figure report_tns $side]
  set failing($check) [failing_paths $side]
  set count [llength $failing($check)]
  if {($worst($check) < 0) != ($count > 0)} {
    set slack($check) "FAIL $check slack can't be read, worst $worst($check) ps against $count failing endpoints"
  } elseif {$count} {
    lassign [lindex $failing($check) 0] value start end
    set slack($check) [format "FAIL %s slack %.1f ps, %d endpoints below 0 ps, worst from %s to %s" \
      $check $worst($check) $count $start $end]
  } else {
    set slack($check) [format "PASS %s slack %.1f ps, no endpoint below 0 ps" $check $worst($check)]
  }
}
puts [format "flat_timing: setup %.1f ps, %d failing, hold %.1f ps, %d failing" \
  $worst(setup) [llength $failing(setup)] $worst(hold) [llength $failing(hold)]]
puts "flat_timing: $slack(setup)"
puts "flat_timing: $slack(hold)"

# Count the registers that no rising clock edge reaches
# Their paths go untimed, which no slack figure shows. Every flop of the
# design triggers on the rising edge.
set registers [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $registers {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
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
puts $report "Constraints $::env(SDC), with the latencies stated in $handoff_sdc"
if {[llength [get_clocks -quiet rx_clk*]]} {
  puts $report "Receive crossings bound to one core cycle in each copy, as in the partition's constraints"
}
if {$mode eq "shift"} {
  puts $report "SE held at 1 on every one of [llength $scan_enables] scan flops, $top_enables of the top by the constraints;"
  puts $report "the SE pins of the $gate_enables clock gates follow the free scan_en;"
  puts $report "no hold check into the D pin of a scan flop in any copy"
  foreach fault $enable_faults {
    puts $report "FAIL $fault"
  }
}
puts $report "\n$clocked\n$gating\n$referenced_check\n$slack(setup)\n$slack(hold)\n"
puts $report [format "%-6s %12s %12s %10s" check worst_ps tns_ps failing]
foreach check {setup hold} {
  puts $report [format "%-6s %12.1f %12.1f %10d" $check $worst($check) $total($check) [llength $failing($check)]]
}

# Add the stated latencies
puts $report "\nStated latencies of the port budgets at $corner, mid of the rising edge"
puts $report [format "%-10s %10s %10s %9s" clock stated_ps flat_ps registers]
foreach row $reference_rows {
  puts $report [format "%-10s %10s %10s %9s" {*}$row]
}
foreach stray $strays {
  puts $report "FAIL $stray"
}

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

# Add the failing endpoints
foreach check {setup hold} {
  if {![llength $failing($check)]} {
    continue
  }
  puts $report "\nFailing $check endpoints, worst first"
  puts $report [format "%10s  %s" slack_ps "startpoint -> endpoint"]
  foreach row $failing($check) {
    lassign $row value start end
    puts $report [format "%10.1f  %s -> %s" $value $start $end]
  }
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
set failures [expr {[llength $unclocked] + [llength $ungated] + [llength $strays] + [llength $enable_faults] \
  + [llength $failing(setup)] + [llength $failing(hold)]}]
exit [expr {$failures > 0 || [string match FAIL* $slack(setup)] || [string match FAIL* $slack(hold)]}]
