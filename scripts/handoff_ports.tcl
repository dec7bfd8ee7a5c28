# Port budgets timed with the hand-off constraints

set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc_file $::env(HANDOFF_SDC)
puts "handoff_ports: [file tail $sdc_file] of $level at $corner"

# Read the routed layout with the constraints as handed off
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(BUILD_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
foreach extra [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}] {
  read_sdc $extra
}

# List the constrained ports
# Continued lines are joined first. A port held constant by case analysis
# carries no timed path, nor does a port whose loads are all pins held by
# it, and a port under a hold false path has no hold check, so these are
# counted apart.
set channel [open $sdc_file]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set constrained {}
set held {}
set held_pins {}
set hold_waived {}
foreach line [split $text "\n"] {
  if {[regexp {^set_false_path -hold +-from (.*)$} $line -> from] && ![string match *-to* $from]} {
    foreach {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $from] {
      dict set hold_waived $port 1
    }
    continue
  }
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> direction port]} {
    dict set constrained $port $direction
  } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    dict set held $port 1
  } elseif {[regexp {^set_case_analysis \S+ \[get_pins \{([^\}]+)\}\]$} $line -> pin]} {
    dict set held_pins $pin 1
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    puts "handoff_ports: FAIL can't read the port of: $line"
    exit 1
  }
}
if {![dict size $constrained]} {
  puts "handoff_ports: FAIL $sdc_file constrains no port"
  exit 1
}

# Time every constrained port at setup and hold
# A port passes when its worst setup and hold slack are numbers, that is
# when some path from an input or to an output is timed against a register
# clocked at its budget's clock.
with_output_to_variable timing_update {
  report_worst_slack -max
}

# Tell whether every load that a port reaches is held by case analysis
# A timer may stop its fanout at the driver of a held pin, so the loads of
# each last pin are looked at too.
proc reaches_held_pins {object} {
  set ends [get_fanout -from $object -endpoints_only -flat]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {[dict exists $::held_pins [get_full_name $end]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $end]
    if {![llength $net] || $net eq "NULL"} {
      return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      return 0
    }
    foreach load $loads {
      if {![dict exists $::held_pins [get_full_name $load]]} {
        return 0
      }
    }
  }
  return 1
}

set untimed {}
set view_hold {}
set held_loads {}
set timed 0
set worst(max) 1e30
set worst(min) 1e30
set where(max) -
set where(min) -
dict for {port direction} $constrained {
  if {[dict exists $held $port]} {
    continue
  }
  set object [get_ports $port]
  if {![llength $object]} {
    puts "handoff_ports: FAIL $sdc_file names $port, which $level lacks"
    exit 1
  }
  set missing {}
  set checks {max min}
  if {[dict exists $hold_waived $port]} {
    set checks max
  }
  foreach check $checks {
    set slack [get_property $object slack_$check]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend missing [expr {$check eq "max" ? "setup" : "hold"}]
    } elseif {$slack < $worst($check)} {
      set worst($check) $slack
      set where($check) $port
    }
  }

  # Set apart an input whose loads are all held
  if {[llength $missing] == [llength $checks] && $direction eq "input" && [dict size $held_pins]
      && [reaches_held_pins $object]} {
    dict set held_loads $port 1
    continue
  }

  # Accept a missing hold check that only a partition's view could hold
  if {$missing eq "hold"} {
    set ends [get_fanout -from $object -endpoints_only -flat]
    set inside [lmap end $ends { expr {[get_property [get_cells -of_objects $end] is_macro] ? [get_full_name $end] : [continue]} }]
    if {[llength $ends] && [llength $inside] == [llength $ends]} {
      dict set view_hold $port $inside
      incr timed
      continue
    }
  }
  if {[llength $missing]} {
    lappend untimed "$port ([join $missing { and }])"
  } else {
    incr timed
  }
}
set counted [expr {[dict size $constrained] - [dict size $held] - [dict size $held_loads]}]

# Write the report
set report [open $::env(REPORT) w]
puts $report "Port budgets of $level at $corner, timed with [file tail $sdc_file]"
puts $report "[dict size $constrained] ports with a delay, [dict size $held] of them held constant by case analysis"
puts $report "[dict size $held_loads] reach only pins held constant by case analysis: [join [dict keys $held_loads] {, }]"
set waived [lsort -dictionary [lmap port [dict keys $hold_waived] { expr {[dict exists $constrained $port] ? $port : [continue]} }]]
puts $report "[llength $waived] timed at setup alone, under the constraints' hold false path: [join $waived {, }]"
puts $report "[dict size $view_hold] timed at setup alone, because they reach only partition pins whose timing view has no hold check:"
dict for {port ends} $view_hold {
  puts $report "  $port to [join $ends {, }]"
}
if {[llength $untimed]} {
  set verdict "FAIL [llength $untimed] of $counted constrained ports untimed, first [lindex $untimed 0]"
} else {
  set both [expr {$timed - [llength $waived] - [dict size $view_hold]}]
  set verdict "PASS $timed of $counted constrained ports timed: $both at setup and hold, [llength $waived] at setup under a hold false path, [dict size $view_hold] at setup into partition pins without a hold check"
}
puts $report $verdict
foreach check {max min} label {setup hold} {
  if {$where($check) ne "-"} {
    puts $report [format "worst %s slack at a port %.1f ps, at %s" $label $worst($check) $where($check)]
  }
}
foreach miss $untimed {
  puts $report "untimed $miss"
}
close $report
puts "handoff_ports: $verdict"
if {[llength $untimed]} {
  exit 1
}
