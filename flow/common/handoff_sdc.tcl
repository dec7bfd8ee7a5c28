# Hand-off constraints of one mode

set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set corners $::env(HANDOFF_CORNERS)
set level [file tail $build]
set work $::env(HANDOFF_WORK)
set written [file join $work $level.$mode.sdc]
puts "handoff: $mode constraints of $level at $corner"

# Clear the flow's constraint switches
# The hand-off constraints keep the ports' driving cell, and the functional
# mode holds scan_en at 0, so neither switch may come in from the caller.
unset -nocomplain ::env(SDC_TIMING_VIEWS) ::env(SDC_FREE_SCAN_ENABLE)

# Read the routed layout and its parasitics
# The parasitics come first, so that the port budgets are referred to the
# register nearest the mean clock arrival on the extracted wires.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1

# Write the resolved constraints at the first corner
# Their reference pins are those nearest the mean at that corner alone. The
# pin of each clock is replaced below by the one chosen over every corner,
# and the other corners read the written constraints back.
file mkdir $work
if {$corner eq [lindex $corners 0]} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc $written
  puts "handoff: wrote $written"
} else {
  read_sdc $written
}
if {[info commands mean_clock_arrival] eq ""} {
  source $::env(SIGNOFF_SDC)
}

# Find each clock's reference pin in the written constraints
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set references {}
set referenced_delays 0
foreach line [split $text "\n"] {
  if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\](.*)$} $line -> clock rest]} {
    continue
  }
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> pin]} {
    incr referenced_delays
  } else {
    set pin none
  }
  dict set references $clock $pin 1
}
if {![dict size $references]} {
  puts "handoff: FAIL no port delay in $written"
  exit 1
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    puts "handoff: FAIL $clock counts its port delays from [join [dict keys $pins] {, }]"
    exit 1
  }
}

# Measure every register of each referenced clock
# Arrivals are the mid of the early and late rising edge. Hardened
# partitions and memories are left out of the mean. The place-and-route
# tool's sign-off procedures keep the memories, so the mean with them must
# match theirs, to show that both count the same registers.
with_output_to_variable timing_update {
  report_worst_slack -max
}
set figures [open [file join $work $level.$mode.$corner.txt] w]
foreach clock [lsort -dictionary [dict keys $references]] {
  if {[dict exists $references $clock none]} {
    puts $figures [list $clock $corner - {}]
    puts "handoff: $clock has no reference pin"
    continue
  }
  set arrivals {}
  set memories {}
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
    set arrival [expr {($early + $late) / 2.0}]
    if {[get_property $cell is_memory]} {
      dict set memories [get_full_name $pin] $arrival
    } else {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  if {![dict size $arrivals]} {
    puts "handoff: FAIL $clock has a reference pin but reaches no register of $level"
    exit 1
  }
  set times [concat [dict values $arrivals] [dict values $memories]]
  set with_memories [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set procedures [mean_clock_arrival $clock]
  if {abs($with_memories - $procedures) > 0.05} {
    puts [format "handoff: FAIL %s mean %.2f ps over %d registers and memories, the sign-off procedures give %.2f ps" \
      $clock $with_memories [llength $times] $procedures]
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  puts $figures [list $clock $corner $mean $arrivals]
  puts [format "handoff: %s reaches %d registers at a mean of %.1f ps, %d memories left out" \
    $clock [dict size $arrivals] $mean [dict size $memories]]
}
close $figures

# Choose the reference pins after the last corner
# Each clock counts from the register whose largest distance from the mean,
# taken over every corner, is smallest, as at_mean_arrival chooses in a
# session that holds all the corners. Ties go to the first name.
if {$corner ne [lindex $corners end]} {
  exit
}
set measured {}
foreach at $corners {
  set channel [open [file join $work $level.$mode.$at.txt]]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line clock line_corner mean arrivals
    dict set measured $clock $at [list $mean $arrivals]
  }
  close $channel
}
set chosen {}
set rows {}
foreach clock [lsort -dictionary [dict keys $references]] {
  if {[dict exists $references $clock none]} {
    dict set chosen $clock none
    foreach at $corners {
      lappend rows [list $clock $at - - none]
    }
    continue
  }
  set distance {}
  foreach at $corners {
    if {![dict exists $measured $clock $at]} {
      puts "handoff: FAIL no arrivals of $clock at $at"
      exit 1
    }
    lassign [dict get $measured $clock $at] mean arrivals
    dict for {pin arrival} $arrivals {
      set gap [expr {abs($arrival - $mean)}]
      if {![dict exists $distance $pin] || $gap > [dict get $distance $pin]} {
        dict set distance $pin $gap
      }
    }
  }
  set ranked [lmap {pin gap} $distance { list $gap $pin }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap pin
  foreach at $corners {
    lassign [dict get $measured $clock $at] mean arrivals
    if {![dict exists $arrivals $pin]} {
      puts "handoff: FAIL $clock reaches $pin at some corners only"
      exit 1
    }
    lappend rows [list $clock $at [format %.1f [dict get $arrivals $pin]] [format %.1f $mean] $pin]
  }
  dict set chosen $clock $pin
  puts [format "handoff: %s counts from %s, at most %.1f ps from the mean" $clock $pin $gap]
}

# Put the chosen pins into the written constraints
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
set body {}
set replaced 0
foreach line $lines {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
      && [dict get $chosen $clock] ne "none"} {
    if {![regexp -indices {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> span]} {
      puts "handoff: FAIL no reference pin to replace in: $line"
      exit 1
    }
    set line [string replace $line {*}$span [dict get $chosen $clock]]
    incr replaced
  }
  lappend body $line
}
if {$replaced != $referenced_delays} {
  puts "handoff: FAIL $replaced of $referenced_delays port delays given the chosen pins"
  exit 1
}
puts "handoff: $replaced port delays count from the chosen pins"

# Write the hand-off file with the pins at its head
set sdc_file $::env(HANDOFF_SDC)
file mkdir [file dirname $sdc_file]
set out [open $sdc_file w]
puts $out "# Reference of the port budgets"
puts $out "# Each input and output delay counts from the clock arrival at the"
puts $out "# reference pin of its clock. That pin is the clock pin of the register"
puts $out "# whose largest distance from the mean arrival over the registers of"
puts $out "# $level, taken over [join [lrange $corners 0 end-1] {, }] and [lindex $corners end], is smallest. Hardened partitions"
puts $out "# and memories are left out. A clock that reaches no such register has no"
puts $out "# reference pin, and its delays count from the clock edge at its port."
puts $out "# Arrivals are the mid of early and late arrival of the rising edge, in"
puts $out "# ps, on the routed layout and its parasitics."
puts $out "#"
puts $out [format "# %-10s %-6s %8s %8s  %s" clock corner pin_ps mean_ps reference_pin]
foreach row $rows {
  lassign $row clock at arrival mean pin
  puts $out [format "# %-10s %-6s %8s %8s  %s" $clock $at $arrival $mean $pin]
}
puts $out "#"
puts -nonewline $out [join $body "\n"]
close $out
puts "handoff: wrote $sdc_file"
