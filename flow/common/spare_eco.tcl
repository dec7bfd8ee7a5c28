# Metal-only change with spare cells

# Each line of the change list is one of
#   gate NAME KIND PIN=SOURCE ...   wire a spare of KIND, its output on net eco_NAME
#   move INSTANCE/PIN SOURCE        take an input pin to another net
# where SOURCE is INSTANCE/PIN (the net on that pin) or @NAME (a gate's output).
# A gate may add group=N, which takes the spare from that group only, where
# the nearest one would leave a path short, and clock=PATTERN, which takes
# only a spare flop whose clock net matches. A flop's output stays on its scan chain net, which @NAME
# then names, and only the inputs on the group's tie nets are rewired.
# No cell is added, removed or moved: each gate takes the nearest unused
# spare of its kind, its inputs leave the group's tie nets, and every net
# whose pins change loses its wires for the routing that follows.
set start $::env(ECO_START)
set changes $::env(ECO_CHANGES)
set output $::env(ECO_OUTPUT)
set reports $::env(REPORTS_DIR)
file mkdir $reports [file dirname $output]

read_db $start
set block [ord::get_db_block]

# Read the change list
set gates {}
set moves {}
set channel [open $changes]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    gate {
      lappend gates [lrange $line 1 end]
    }
    move {
      lappend moves [lrange $line 1 end]
    }
    default {
      error "spare_eco: cannot read '$line'"
    }
  }
}
close $channel
puts "spare_eco: [llength $gates] gates and [llength $moves] moved pins listed"

# Find an instance pin of the list
proc find_iterm {reference} {
  if {![regexp {^(.+)/([^/]+)$} $reference -> name pin]} {
    error "spare_eco: $reference is no INSTANCE/PIN"
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_eco: $name has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare cells by kind
# A kind is the part of the name after the group number, without the index:
# spare_5_nand2_1 is a nand2, spare_5_ao22_inv an ao22_inv.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+(?:_inv)?)(?:_[0-9]+)?$} [$inst getName] -> group kind]} {
    dict lappend spares $kind $inst
  }
}

# Places that each gate connects to
# A gate sits best near the cells that drive its inputs and the pins that
# its output takes over. Gates are placed in list order, so a gate fed by
# another counts that gate's spare.
set chosen [dict create]
set taken [dict create]
set changed [dict create]
set report [open $reports/spare_eco_cells.rpt w]
puts $report "# gate kind spare group distance_um x_um y_um"
foreach gate $gates {
  set name [lindex $gate 0]
  set kind [lindex $gate 1]
  set points {}
  set clock_pattern *
  set group_wanted *
  foreach connection [lrange $gate 2 end] {
    lassign [split $connection =] pin source
    if {$pin eq "clock"} {
      set clock_pattern $source
      continue
    }
    if {$pin eq "group"} {
      set group_wanted $source
      continue
    }
    if {[string match @* $source]} {
      set other [string range $source 1 end]
      if {[dict exists $chosen $other]} {
        lappend points [centre [dict get $chosen $other]]
      }
    } else {
      set net [[find_iterm $source] getNet]
      if {$net eq "NULL"} {
        error "spare_eco: $source has no net"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
    }
  }
  foreach move $moves {
    if {[lindex $move 1] eq "@$name"} {
      lappend points [centre [[find_iterm [lindex $move 0]] getInst]]
    }
  }
  if {[llength $points] == 0} {
    error "spare_eco: gate $name connects to no placed cell"
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]

  # Take the nearest unused spare of the kind
  set best NULL
  set best_distance 0
  foreach inst [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}] {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    if {$group_wanted ne "*" && ![string match spare_${group_wanted}_* [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pattern ne "*" && ($clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
                                 || ![string match $clock_pattern [[$clock_pin getNet] getName]])} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "spare_eco: no unused spare of kind $kind for $name"
  }
  dict set chosen $name $best
  dict set taken [$best getName] $name
  regexp {^spare_([0-9]+)_} [$best getName] -> group
  lassign [centre $best] sx sy
  set dbu [$block getDefUnits]
  puts $report [format "%s %s %s %s %.2f %.2f %.2f" $name $kind [$best getName] $group \
    [expr {double($best_distance) / $dbu}] [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
  puts [format "spare_eco: %s takes %s, %.1f um from its connections" $name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
close $report

# Release the chosen spares from dont_touch while they are wired
# They are held again afterwards, as the unused spares are.
set held_nets {}
foreach name [dict keys $chosen] {
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}

# Give each gate its output net
set outputs [dict create]
foreach gate $gates {
  set name [lindex $gate 0]
  set inst [dict get $chosen $name]
  set output_pin NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_pin $iterm
    }
  }
  if {[$output_pin getNet] ne "NULL"} {
    if {[$inst findITerm CLK] eq "NULL"} {
      error "spare_eco: the output of [$inst getName] is already connected"
    }
    dict set outputs $name [$output_pin getNet]
    dict set changed [[$output_pin getNet] getName] 1
    continue
  }
  set net [odb::dbNet_create $block eco_$name]
  $net setSigType SIGNAL
  $output_pin connect $net
  dict set outputs $name $net
  dict set changed eco_$name 1
}

proc source_net {source} {
  if {[string match @* $source]} {
    set name [string range $source 1 end]
    if {![dict exists $::outputs $name]} {
      error "spare_eco: no gate $name"
    }
    return [dict get $::outputs $name]
  }
  set net [[find_iterm $source] getNet]
  if {$net eq "NULL"} {
    error "spare_eco: $source has no net"
  }
  return $net
}

# Take the gates' inputs off their tie nets
foreach gate $gates {
  set inst [dict get $chosen [lindex $gate 0]]
  set wired {}
  foreach connection [lrange $gate 2 end] {
    lassign [split $connection =] pin source
    if {$pin in {clock group}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
      error "spare_eco: [$inst getName] has no input $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set changed [$old getName] 1
      $iterm disconnect
    }
    set net [source_net $source]
    $iterm connect $net
    dict set changed [$net getName] 1
    lappend wired $pin
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $wired && $net ne "NULL"
        && [regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
      error "spare_eco: input [[$iterm getMTerm] getName] of [$inst getName] is left on its tie net"
    }
  }
}

# Move the listed input pins
foreach move $moves {
  lassign $move reference source
  set iterm [find_iterm $reference]
  if {![$iterm isInputSignal]} {
    error "spare_eco: $reference is no input"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [source_net $source]
  $iterm connect $net
  dict set changed [$net getName] 1
  puts "spare_eco: $reference moves from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# Hold the wired spares again
foreach name [dict keys $chosen] {
  [dict get $chosen $name] setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# Take the wires off every changed net
set nets_file [open [file rootname $output]_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $nets_file $name
}
close $nets_file
set cells_file [open [file rootname $output]_cells.txt w]
foreach name [lsort [dict keys $chosen]] {
  puts $cells_file [[dict get $chosen $name] getName]
}
close $cells_file
puts "spare_eco: [dict size $changed] nets to route again"

write_db $output
puts "spare_eco: wrote $output"
