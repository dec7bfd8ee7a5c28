# Hand-off constraints of one mode at one corner

set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set corners $::env(HANDOFF_CORNERS)
set level $::env(LEVEL)
set work $::env(HANDOFF_WORK)
set written [file join $work $level.$mode.sdc]
puts "handoff: $mode constraints of $level at $corner"

# Clear the flow's constraint switches
# The hand-off constraints keep the ports' driving cell, and the functional
# mode holds scan_en at 0, so neither switch may come in from the caller.
unset -nocomplain ::env(SDC_TIMING_VIEWS) ::env(SDC_FREE_SCAN_ENABLE)

# Read the routed layout and its parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1

# Move scan_en's case value to the scan flops
# An ICG cell whose SE is held at 1 passes no rising edge in OpenSTA, which
# then clocks no register behind a regional gate. The shift constraints hold
# SE at 1 on every scan flop instead and leave scan_en free, so that the
# gates pass the clock in every timer. scan_en may reach nothing but scan
# flop SE pins, clock gate SE pins and partition pins, or the move would
# free a data path.
proc move_scan_enable {written} {
  set channel [open $written]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_case_analysis 1 \[get_ports \{scan_en\}\]$} $text]} {
    puts "handoff: FAIL the shift constraints hold no case value of 1 on scan_en"
    exit 1
  }
  set scan_flops [get_cells -hierarchical * -filter "ref_name =~ SDF*"]
  set enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  if {![llength $enables] || [llength $enables] != [llength $scan_flops]} {
    puts "handoff: FAIL [llength $enables] SE pins on [llength $scan_flops] scan flops"
    exit 1
  }
  set held {}
  foreach pin $enables {
    dict set held [get_full_name $pin] 1
  }
  unset_case_analysis [get_ports scan_en]
  set gates 0
  set partitions 0
  set other {}
  foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $held [get_full_name $pin]]} {
      continue
    } elseif {[get_property $pin lib_pin_name] eq "SE" && [string match ICG* [get_property $cell ref_name]]} {
      incr gates
    } elseif {[get_property $cell is_macro] && [get_property $cell ref_name] eq "rxa_lane"} {
      incr partitions
    } else {
      lappend other [get_full_name $pin]
    }
  }
  if {[llength $other]} {
    puts "handoff: FAIL scan_en reaches [llength $other] pins other than scan flop, clock gate and partition enables, first [lindex $other 0]"
    exit 1
  }
  set_case_analysis 1 $enables
  puts "handoff: SE held at 1 on [llength $enables] scan flops, scan_en free at $gates clock gates and $partitions partition pins"
}

# Write the resolved constraints at the first corner
# The other corners read the written constraints back, so that every
# corner's file holds the same commands.
file mkdir $work
if {$corner eq [lindex $corners 0]} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc $written
  if {$mode eq "shift"} {
    move_scan_enable $written
    write_sdc $written
  }
  puts "handoff: wrote $written"
} elseif {![file readable $written]} {
  puts "handoff: FAIL no constraints written at [lindex $corners 0]: $written"
  exit 1
} else {
  read_sdc $written
}

# Read the sign-off procedures that give the mean
source $::env(SIGNOFF_SDC)

# Find the clocks whose port delays name a reference pin
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set referenced {}
set referenced_delays 0
set port_delays 0
foreach line [split $text "\n"] {
  if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\](.*)$} $line -> clock rest]} {
    continue
  }
  incr port_delays
  if {[regexp {\-reference_pin } $rest]} {
    dict set referenced $clock 1
    incr referenced_delays
  }
}
if {!$port_delays} {
  puts "handoff: FAIL no port delay in $written"
  exit 1
}

# Measure the mean arrival of each referenced clock
# Arrivals are the mid of the early and late rising edge over the level's
# registers and memories, with hardened partitions left out, as the
# sign-off procedures count them. The two counts must agree, to show that
# both take the same registers.
with_output_to_variable timing_update {
  report_worst_slack -max
}
set latency {}
set sinks {}
foreach clock [lsort -dictionary [dict keys $referenced]] {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
      puts "handoff: FAIL no rising edge of $clock at [get_full_name $pin]"
      exit 1
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {![llength $times]} {
    puts "handoff: FAIL $clock names a reference pin but reaches no register of $level"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set procedures [mean_clock_arrival $clock]
  if {abs($mean - $procedures) > 0.05} {
    puts [format "handoff: FAIL %s mean %.2f ps over %d registers and memories, the sign-off procedures give %.2f ps" \
      $clock $mean [llength $times] $procedures]
    exit 1
  }
  dict set latency $clock [format %.1f $mean]
  dict set sinks $clock [llength $times]
  puts [format "handoff: %s reaches %d registers and memories at a mean of %.1f ps, as the sign-off procedures give" \
    $clock [llength $times] $mean]
}

# Count the delays from the clock ports
# A delay that names a reference pin loses it and takes the mean latency
# instead: an input delay grows by it and an output delay shrinks by it,
# because an output's required time counts back from the edge.
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
set body {}
set rewritten 0
foreach line $lines {
  if {[regexp {^set_(input|output)_delay (-?[0-9.]+) (.*)$} $line -> direction delay rest]
      && [regexp {^(.*-clock \[get_clocks \{([^\}]+)\}\].*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} $rest -> before clock after]} {
    if {![dict exists $latency $clock]} {
      puts "handoff: FAIL no latency of $clock for: $line"
      exit 1
    }
    set shift [expr {$direction eq "input" ? [dict get $latency $clock] : -[dict get $latency $clock]}]
    set line [format "set_%s_delay %.4f %s%s" $direction [expr {$delay + $shift}] $before $after]
    incr rewritten
  }
  lappend body $line
}
if {$rewritten != $referenced_delays} {
  puts "handoff: FAIL $rewritten of $referenced_delays port delays that name a reference pin were moved to the clock port"
  exit 1
}
puts "handoff: $rewritten of $port_delays port delays count from the clock port plus the mean latency"

# Write the hand-off file with the latencies at its head
set sdc_file $::env(HANDOFF_SDC)
file mkdir [file dirname $sdc_file]
set out [open $sdc_file w]
puts $out "# Reference of the port budgets"
puts $out "# These constraints are for timing at $corner. Each input and output delay"
puts $out "# counts from the clock edge at the clock's port. Where the port budget"
puts $out "# counts from the clock's mean arrival at the registers of $level, the"
puts $out "# delay holds that mean latency at $corner, added to an input delay and"
puts $out "# taken from an output delay. No delay names a pin, so no clock gate stands"
puts $out "# in the path of a reference. The mean is the mid of early and late"
puts $out "# arrival of the rising edge, in ps, over the registers and memories of"
puts $out "# $level, hardened partitions left out, on the routed layout and its"
puts $out "# parasitics, and equals the sign-off procedures' own. A clock not listed"
puts $out "# counts from its edge alone."
if {$mode eq "shift"} {
  puts $out "# SE is held at 1 on each scan flop rather than on scan_en, because a timer"
  puts $out "# that passes no rising edge through a clock gate whose SE is held at 1"
  puts $out "# would leave every register behind the gate unclocked."
}
puts $out "#"
puts $out [format "# %-10s %-6s %10s %9s" clock corner latency_ps registers]
dict for {clock value} $latency {
  puts $out [format "# %-10s %-6s %10s %9d" $clock $corner $value [dict get $sinks $clock]]
}
puts $out "#"
puts -nonewline $out [join $body "\n"]
close $out
puts "handoff: wrote $sdc_file"
