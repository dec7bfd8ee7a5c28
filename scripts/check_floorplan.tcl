# Floorplan check

set level $::env(LEVEL)
set results {}

# Record one result
proc check {name passed detail} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  set line "$verdict $name: $detail"
  puts "check_floorplan: $line"
  lappend ::results $line
}

# Report and end
proc finish {} {
  set failed [llength [lsearch -all $::results FAIL*]]
  set passed [expr {[llength $::results] - $failed}]
  set summary "$passed passed, $failed failed"
  set report [open $::env(CHECK_REPORT) w]
  puts $report "Floorplan check of $::level ($::env(CHECK_DEF))\n"
  puts $report [join $::results "\n"]
  puts $report "\n$summary"
  close $report
  puts $summary
  exit [expr {$failed > 0 || $passed == 0}]
}

# Read the layout
# A layout that can't be read fails the check.
puts "check_floorplan: reading $::env(CHECK_DEF)"
if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  check read false $message
  finish
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Units and comparisons
proc um {value} {
  return [expr {$value / $::dbu}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Run the level's checks
# Each level keeps its checks in scripts/check_floorplan_LEVEL.tcl.
set section [file join [file dirname [info script]] check_floorplan_$level.tcl]
if {![file exists $section]} {
  check level false "no checks for $level"
  finish
}
if {[catch {source $section} message]} {
  check run false "the checks of $level stopped: $message"
}

# Trace a net back through buffers and inverter pairs to its source
# An odd number of inverters on the way gives the source name with a ~.
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "~" : ""}][$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Check the scan enable of every scan flop
# The shift-mode hold exception on scan flop D inputs rests on this: with
# scan_en at 1 every scan flop selects SI.
set stray {}
set scan 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq {} || $net eq "NULL" || [net_source $net] ne "scan_en"} {
    lappend stray [$inst getName]
  }
}
check scan_enable [expr {$scan > 0 && [llength $stray] == 0}] \
  "$scan scan flops, [llength $stray] with SE not driven from scan_en [lrange $stray 0 4]"
finish
