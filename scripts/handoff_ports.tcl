# Port budgets timed with the hand-off constraints

set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc_file $::env(HANDOFF_SDC)
set timer $::env(TIMER)
puts "handoff_ports: [file tail $sdc_file] of $level at $corner in $timer"

# Read the routed level with the constraints as handed off
# The place-and-route tool reads its own database. Another timer reads the
# hand-off netlist, in which each partition copy links to its timing view
# because the view is read first.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
} else {
  read_db $::env(BUILD_DIR)/6_final.odb
  read_spef $::env(BUILD_DIR)/6_final.spef
}
set ::clock_tree_built 1

# Stop on unlinked instances and unannotated nets
# The linker leaves a module that it can't find as a black box and only
# warns. The database also holds physical cells without timing, so only the
# netlist is checked. A net without loads, such as an unused adder carry,
# has no section in the parasitics.
if {[info exists ::env(NETLIST)]} {
  set unlinked {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
      lappend unlinked [get_full_name $cell]
    }
  }
  if {[llength $unlinked]} {
    puts "handoff_ports: FAIL [llength $unlinked] unlinked instances, first [lindex $unlinked 0]"
    exit 1
  }
}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "handoff_ports: FAIL the parasitic annotation report can't be read"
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
  puts "handoff_ports: FAIL [llength $missing] loaded drivers unannotated, $partial partly, first [lindex $missing 0]"
  exit 1
}
puts "handoff_ports: parasitics on every loaded net"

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

# Find the worst path of each check
# Each keeps its data arrival and required time, so that a difference
# between two timers can be split between them.
proc path_figures {ends check} {
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set points {}
  foreach point [get_property $end points] {
    lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set arrival [lindex $points end]
  set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
  list $slack $arrival $required [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $points
}

# List the stages of a path whose delay differs most from the other timer's
# The first stage is left out, because one timer counts an input's driving
# cell into the port's own arrival and the other into the wire after it.
proc stage_differences {points other_points} {
  set points [lrange $points 2 end]
  set other_points [lrange $other_points 2 end]
  set other_delay {}
  set last {}
  foreach {pin arrival} $other_points {
    if {$last ne ""} {
      dict set other_delay $pin [expr {$arrival - $last}]
    }
    set last $arrival
  }
  set rows {}
  set last {}
  foreach {pin arrival} $points {
    if {$last ne "" && [dict exists $other_delay $pin]} {
      set difference [expr {$arrival - $last - [dict get $other_delay $pin]}]
      if {abs($difference) >= 0.3} {
        lappend rows [list $pin $difference]
      }
    }
    set last $arrival
  }
  set rows [lsort -decreasing -command {apply {{a b} {expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : 1}}}} $rows]
  join [lmap row [lrange $rows 0 3] { format "%s %+.2f" {*}$row }] ", "
}
foreach check {max min} {
  set figures(all,$check) [path_figures [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1] $check]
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

# Find the worst path at a port
foreach check {max min} {
  set figures(ports,$check) {}
  if {$where($check) ne "-"} {
    set figures(ports,$check) [path_figures [find_timing_paths -through [get_ports $where($check)] -path_delay $check \
      -group_path_count 1] $check]
  }
}

# Compare with the other timer's report
# Each worst slack that differs by more than 1 ps is split into data
# arrival and required time on the same path, or, where the worst paths
# differ, this timer's path to the other timer's endpoint is timed as well.
set compared {}
if {[info exists ::env(COMPARE)]} {
  if {![file readable $::env(COMPARE)]} {
    puts "handoff_ports: FAIL no report to compare with: $::env(COMPARE)"
    exit 1
  }
  set channel [open $::env(COMPARE)]
  set other_timer ""
  set other {}
  set other_points {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Timer: (.+)$} $line -> name]} {
      set other_timer $name
    } elseif {[regexp {^point (setup|hold) +(all|ports) +(\S+) +(-?[0-9.]+)$} $line -> label scope pin arrival]} {
      dict lappend other_points $scope,[expr {$label eq "setup" ? "max" : "min"}] $pin $arrival
    } elseif {[regexp {^worst (setup|hold) +(all|ports) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) +(\S+) +(\S+)$} $line -> label scope \
        slack arrival required start end]} {
      dict set other $scope,[expr {$label eq "setup" ? "max" : "min"}] [list $slack $arrival $required $start $end]
    }
  }
  close $channel
  if {$other_timer eq "" || ![dict size $other]} {
    puts "handoff_ports: FAIL $::env(COMPARE) holds no timer and worst slack to compare with"
    exit 1
  }
  foreach scope {all ports} {
    foreach check {max min} label {setup hold} {
      set mine $figures($scope,$check)
      if {![dict exists $other $scope,$check] && ![llength $mine]} {
        continue
      }
      if {![dict exists $other $scope,$check] || ![llength $mine]} {
        lappend compared [list $label $scope - - - "only one timer times a path"]
        continue
      }
      lassign [dict get $other $scope,$check] their_slack their_arrival their_required their_start their_end
      lassign $mine slack arrival required start end
      set difference [expr {$slack - $their_slack}]
      set cause -
      if {abs($difference) > 1.0} {
        if {$start eq $their_start && $end eq $their_end} {
          set cause [format "same path, %s has data arrival %+.1f ps and required time %+.1f ps against %s" \
            $timer [expr {$arrival - $their_arrival}] [expr {$required - $their_required}] $other_timer]
          if {[dict exists $other_points $scope,$check]} {
            set stages [stage_differences [lindex $mine 5] [dict get $other_points $scope,$check]]
            if {$stages ne ""} {
              append cause ", stage delays " $stages
            }
          }
        } else {
          set object [get_pins -quiet $their_end]
          if {![llength $object]} {
            set object [get_ports -quiet $their_end]
          }
          set there [expr {[llength $object] ? [path_figures [find_timing_paths -to $object -path_delay $check -group_path_count 1] $check] : {}}]
          if {[llength $there]} {
            lassign $there there_slack there_arrival there_required there_start
            set cause [format "worst paths differ, %s ends at %s, and reads %.1f ps from %s to %s with data arrival %+.1f ps and required time %+.1f ps against %s" \
              $timer $end $there_slack $there_start $their_end [expr {$there_arrival - $their_arrival}] \
              [expr {$there_required - $their_required}] $other_timer]
          } else {
            set cause "worst paths differ, $timer ends at $end and times no path to $their_end"
          }
        }
      }
      lappend compared [list $label $scope $their_slack $slack $difference $cause]
    }
  }
}

# Write the report
set report [open $::env(REPORT) w]
puts $report "Port budgets of $level at $corner, timed with [file tail $sdc_file]"
puts $report "Timer: $timer"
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

# Add the worst paths
puts $report "\nWorst paths, ps"
puts $report [format "%-11s %10s %10s %10s  %s" "check scope" slack arrival required "startpoint endpoint"]
foreach scope {all ports} {
  foreach check {max min} label {setup hold} {
    if {[llength $figures($scope,$check)]} {
      lassign $figures($scope,$check) slack arrival required start end
      puts $report [format "worst %-5s %-5s %10.2f %10.2f %10.2f %s %s" $label $scope $slack $arrival $required $start $end]
    }
  }
}
foreach scope {all ports} {
  foreach check {max min} label {setup hold} {
    foreach {pin arrival} [lindex $figures($scope,$check) 5] {
      puts $report [format "point %-5s %-5s %s %.3f" $label $scope $pin $arrival]
    }
  }
}

# Add the comparison
if {[info exists ::env(COMPARE)]} {
  puts $report "\nWorst slack against $other_timer, ps"
  puts $report [format "%-11s %10s %10s %10s  %s" "check scope" other this difference cause]
  foreach row $compared {
    lassign $row label scope their_slack slack difference cause
    if {$their_slack eq "-"} {
      puts $report [format "compare %-5s %-5s %s" $label $scope $cause]
      set cause -
    } else {
      puts $report [format "compare %-5s %-5s %10.2f %10.2f %+10.2f" $label $scope $their_slack $slack $difference]
    }
    if {$cause ne "-"} {
      puts $report [format "DIFFERENCE %s %s: %s" $label $scope $cause]
    }
  }
}
close $report

# Add the worst paths in full
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded -digits 2 >> $::env(REPORT)
}
puts "handoff_ports: $verdict"
if {[llength $untimed]} {
  exit 1
}
