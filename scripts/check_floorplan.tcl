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

# Trace a net back through buffers and inverters to what drives it
# Gives {port NAME}, {flop INSTANCE}, {pin INSTANCE PIN} for any other cell
# or block, or {none}.
proc scan_driver {net} {
  for {set depth 0} {$depth < 64 && $net ne {} && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(CK)?(BUF|INV)|^HB} $master]} {
      return [list pin $inst [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# First few names of a list, for a report line
proc some {names} {
  return [join [lmap name [lrange $names 0 2] {string map {\\ {}} $name}] {, }]
}

proc driver_name {source} {
  switch [lindex $source 0] {
    port { return [lindex $source 1] }
    flop { return [string map {\\ {}} [[lindex $source 1] getName]] }
    pin { return "[[lindex $source 1] getName]/[lindex $source 2]" }
    default { return nothing }
  }
}

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne {} && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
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
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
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
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^((CK)?BUF|HB)} $master]} {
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

# Check the buffer tree of scan_en
# Left to itself, one net would carry every SE pin and clock gate. No net
# of the tree may drive more than 64 pins.
set tree [list [[$block findBTerm scan_en] getNet]]
set widest 0
set tree_nets 0
while {[llength $tree] > 0} {
  set tree [lassign $tree net]
  incr tree_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]]} {
      lappend tree [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
check scan_enable_tree [expr {$widest <= 64}] "$tree_nets nets from scan_en, the largest drives $widest pins, at most 64"

# Trace the scan chains
# Each chain is followed back from its scan_out port through QN and SI to
# its scan_in port.
if {![info exists scan_chain_map]} {
  check scan_chains false "no scan chain map for $level"
  finish
}
set owners [dict create]
set chain_members [dict create]
set broken {}
set lengths {}
set mixed {}
set sync_ends {}
set chain_count 0
dict for {clock chains} $scan_chain_map {
  foreach chain $chains {
    incr chain_count
    set output [$block findBTerm "scan_out\[$chain\]"]
    set source [expr {$output eq "NULL" ? "none" : [scan_driver [$output getNet]]}]
    set members {}
    set seen [dict create]
    while {[lindex $source 0] eq "flop" && ![dict exists $seen [lindex $source 1]]} {
      set inst [lindex $source 1]
      dict set seen $inst 1
      lappend members $inst
      set source [scan_driver [[$inst findITerm SI] getNet]]
    }
    if {$source ne [list port "scan_in\[$chain\]"]} {
      lappend broken "$chain ([llength $members] flops back to [driver_name $source])"
    }
    lappend lengths $chain [llength $members]
    dict set chain_members $chain $members
    foreach inst $members {
      dict lappend owners [$inst getName] $chain
    }

    # Clock of every flop and the synchronizer rule at the scan_out end
    set clocks {}
    foreach inst $members {
      lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
    }
    set clocks [lsort -unique $clocks]
    if {$clocks ne [list $clock]} {
      lappend mixed "$chain ($clocks, not $clock)"
    }
    if {[llength $members] > 0} {
      set tail [string map {\\ {}} [[lindex $members 0] getName]]
      if {[string match *sync* $tail] && [string match {*sync_stage\[0\]*} $tail]} {
        lappend sync_ends "$chain ($tail)"
      }
    }
  }
}
set driven 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [lindex [scan_driver [$bterm getNet]] 0] eq "flop"} {
    incr driven
  }
}
check scan_chains [expr {$chain_count > 0 && [llength $broken] == 0 && $driven == $chain_count}] \
  "[expr {$chain_count - [llength $broken]}] of $chain_count chains whole from scan_in to scan_out,\
 $driven scan outputs driven by flops of $level, broken [some $broken]"

# Check that every scan flop stands on exactly one chain
set loose {}
set doubled {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $owners $name]} {
    lappend loose $name
  } elseif {[llength [dict get $owners $name]] > 1} {
    lappend doubled $name
  }
}
check scan_chain_members [expr {$scan > 0 && [llength $loose] == 0 && [llength $doubled] == 0}] \
  "$scan scan flops, [llength $loose] on no chain [some $loose], [llength $doubled] on several [some $doubled]"

# Check the lengths, clocks and ends of the chains
set longest [tcl::mathfunc::max 0 {*}[dict values $lengths]]
check scan_chain_length [expr {$longest <= $plan_scan_length}] \
  "longest chain $longest flops, at most $plan_scan_length; by chain $lengths"
check scan_chain_clocks [expr {[llength $mixed] == 0}] \
  "[llength $mixed] chains with flops of another clock [some $mixed]"
check scan_chain_ends [expr {[llength $sync_ends] == 0}] \
  "[llength $sync_ends] chains end on a synchronizer's first stage [some $sync_ends]"

# Whether a clock net is fed through a clock gate
proc clock_gated {net} {
  for {set depth 0} {$depth < 64 && $net ne {} && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc net_name {net} {
  return [expr {$net eq {} || $net eq "NULL" ? {} : [$net getName]}]
}

# Check the spare groups
# Each level gives its grid and the area that the grid divides. Group k
# stands in box k, counted by rows from the south-west corner.
if {![info exists spare_grid]} {
  check spare_groups false "no spare grid for $level"
  finish
}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> group name]} {
    dict lappend groups $group [list $name [[$inst getMaster] getName] $inst]
  }
}
set kit {}
set kit_ties [dict create]
foreach {name master tie} $plan_spare_kit {
  lappend kit [list $name $master]
  dict set kit_ties $name $tie
}
set kit [lsort $kit]
lassign $spare_grid columns rows
set expected [expr {$columns * $rows}]
set missing {}
set incomplete {}
for {set group 0} {$group < $expected} {incr group} {
  if {![dict exists $groups $group]} {
    lappend missing $group
  } elseif {[lsort [lmap cell [dict get $groups $group] {lrange $cell 0 1}]] ne $kit} {
    lappend incomplete $group
  }
}
set extra [lmap group [dict keys $groups] {expr {$group >= $expected ? $group : [continue]}}]
check spare_groups [expr {[llength $missing] == 0 && [llength $incomplete] == 0 && [llength $extra] == 0}] \
  "[dict size $groups] groups of [llength $kit] cells, $expected planned ($columns by $rows), [llength $missing] missing,\
 [llength $incomplete] incomplete, [llength $extra] beyond the grid [some [concat $missing $incomplete $extra]]"

# Check where the groups stand
lassign $spare_area left bottom right top
set box_width [expr {($right - $left) / $columns}]
set box_height [expr {($top - $bottom) / $rows}]
set centres [dict create]
set astray {}
set loose_cells {}
dict for {group cells} $groups {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set inst [lindex $cell 2]
    set box [$inst getBBox]
    set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] / [llength $cells]}]
    set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] / [llength $cells]}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend loose_cells [$inst getName]
    }
  }
  dict set centres $group [list $x $y]
  set column [expr {$group % $columns}]
  set row [expr {$group / $columns}]
  if {$x < $left + $column * $box_width || $x > $left + ($column + 1) * $box_width
      || $y < $bottom + $row * $box_height || $y > $bottom + ($row + 1) * $box_height} {
    lappend astray $group
  }
}
set nearest {}
dict for {group centre} $centres {
  set closest {}
  dict for {other place} $centres {
    if {$other != $group} {
      set distance [expr {hypot([lindex $place 0] - [lindex $centre 0], [lindex $place 1] - [lindex $centre 1])}]
      set closest [expr {$closest eq {} ? $distance : min($closest, $distance)}]
    }
  }
  if {$closest ne {}} {
    lappend nearest $closest
  }
}
set spacing [expr {[llength $nearest] ? [format "%.1f to %.1f um" [tcl::mathfunc::min {*}$nearest] \
  [tcl::mathfunc::max {*}$nearest]] : "none"}]
check spare_spacing [expr {[dict size $centres] > 0 && [llength $astray] == 0}] \
  [format "nearest neighbours %s apart, boxes of %.1f x %.1f um, %d groups outside their box %s" \
    $spacing $box_width $box_height [llength $astray] [some $astray]]
check spare_fixed [expr {[dict size $groups] > 0 && [llength $loose_cells] == 0}] \
  "[llength $loose_cells] spare cells not fixed [some $loose_cells]"

# Check the ties and open outputs
# Every input but a flop's clock, scan input and scan enable must be on its
# group's own tie net of the kit's level, and no gate output may drive a pin.
set untied {}
set driving {}
dict for {group cells} $groups {
  set ties [dict create]
  foreach cell $cells {
    lassign $cell name master inst
    if {[string match TIEHI* $master]} {
      dict set ties high [net_name [[$inst findITerm H] getNet]]
    } elseif {[string match TIELO* $master]} {
      dict set ties low [net_name [[$inst findITerm L] getNet]]
    }
  }
  foreach cell $cells {
    lassign $cell name master inst
    if {![dict exists $kit_ties $name] || [dict get $kit_ties $name] eq {}} {
      continue
    }
    set tie [dict get $kit_ties $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
        if {![dict exists $ties $tie] || [dict get $ties $tie] eq {} || [net_name $net] ne [dict get $ties $tie]} {
          lappend untied "[$inst getName]/$pin"
        }
      } elseif {[$iterm isOutputSignal] && ![string match SDF* $master] && $net ne "NULL"
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend driving [$inst getName]
      }
    }
  }
}
check spare_ties [expr {[dict size $groups] > 0 && [llength $untied] == 0 && [llength $driving] == 0}] \
  "[llength $untied] inputs off their group's tie net, [llength $driving] gates driving pins [some [concat $untied $driving]]"

# Check the spare flops' clocks and places in the chains
# A spare flop runs on core_clk, behind a regional gate where the level has
# them, and every chain's spare flops come after its functional ones.
set spare_flops {}
set unclocked {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend spare_flops [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    if {[clock_port $net] ne "core_clk" || ($spare_gated && ![clock_gated $net])} {
      lappend unclocked [$inst getName]
    }
  }
}
check spare_clocks [expr {[llength $spare_flops] > 0 && [llength $unclocked] == 0}] \
  "[llength $spare_flops] spare flops, [llength $unclocked] not on a[expr {$spare_gated ? { gated} : {}}] core_clk net [some $unclocked]"
set early {}
dict for {chain members} $chain_members {
  set functional 0
  foreach inst $members {
    if {![string match spare_* [$inst getName]]} {
      set functional 1
    } elseif {$functional} {
      lappend early [$inst getName]
    }
  }
}
check spare_chain_ends [expr {[llength $spare_flops] > 0 && [llength $early] == 0}] \
  "[llength $early] spare flops ahead of a functional flop in their chain [some $early]"
finish
