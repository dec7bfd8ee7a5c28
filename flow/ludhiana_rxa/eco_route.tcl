# ECO routing with held nets

source [file join [file dirname [info script]] settings.tcl]
set signal_layers [expr {[info exists ::env(ECO_ROUTE_LAYERS)] ? $::env(ECO_ROUTE_LAYERS) : $top_signal_layers}]
set top_layer [expr {[info exists ::env(ECO_ROUTE_TOP_LAYER)] ? $::env(ECO_ROUTE_TOP_LAYER) : $top_top_layer}]
set reports $::env(REPORTS_DIR)
set input $::env(ECO_ROUTE_INPUT)
set output_def $::env(ECO_ROUTE_DEF)
set output_odb $::env(ECO_ROUTE_ODB)
set work [file rootname $output_def]_work
set scripts [file normalize [file join [file dirname [info script]] .. .. scripts]]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 3}]
set release [expr {[info exists ::env(ECO_ROUTE_RELEASE)] ? $::env(ECO_ROUTE_RELEASE) : 1}]
file mkdir $reports $work
set started [clock seconds]

# Read the patched layout as DEF
# The held nets are turned into special wiring below, which is done on a
# design read from DEF. An .odb input is first written out as that DEF.
if {[file extension $input] eq ".odb"} {
  read_db $input
  set start $work/start.def
  write_def $start
} else {
  top_read_lefs
  set start $input
}

# Read the nets to route
proc read_net_list {path} {
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names [lindex $line 0]
    }
  }
  close $channel
  return $names
}
set listed [read_net_list $::env(ECO_ROUTE_NETS)]
puts "eco_route: [llength $listed] nets listed to route"

# Load the start and hold every net that is not routed
# The router moves regular wires of nets that it was not asked to route, the
# clock trunk among them, and neither FIXED wires nor dont_touch stop it.
# Special wires are obstacles to it, so each held net's shapes are copied
# into special wires and its regular wire is taken off. Released nets keep
# their regular wires, which the router moves only as far as it must. The
# held nets' text in the output comes from the start, not from this session.
proc load_and_hold {start listed released} {
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  read_def $start
  set block [ord::get_db_block]
  set free [dict create]
  foreach name [concat $listed $released] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: $name is not in $start"
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      error "eco_route: $name is a special or supply net"
    }
    dict set free $name $net
  }
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set held 0
  set bare {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend bare [$net getName]
      }
    } else {
      set special [odb::dbSWire_create $net ROUTED]
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  if {[llength $bare] > 0} {
    puts "eco_route: [llength $bare] unlisted nets of two or more pins have no wires: [lrange $bare 0 9]"
    exit 1
  }
  puts "eco_route: $held nets held as special wiring, [llength $released] held nets released"
  set ::held $held
  return $free
}

# Route the free nets
# The trunk and the upper trees are held, so the only clock nets routed are
# leaf nets that gained a flop; they take the signal layers, as their wires
# from the leaf buffers run low. ECO_ROUTE_LAYERS and ECO_ROUTE_TOP_LAYER
# give the partition's layers in place of the top's.
proc route_free {reports round} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  global_route -allow_congestion -congestion_report_file $reports/eco_route_congestion_$round.rpt
  set drc_report $reports/eco_route_drc_$round.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $::top_layer \
    -droute_end_iter 64 -verbose 1
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  return $text
}

# Name the held nets that the router's markers touch
# A new cell set under a held wire, or a held wire in the way of a new
# pin, leaves markers that only moving the held net clears. Such a net is
# released for the next round and counted as routed again. A clock net or
# one with a non-default rule is never released.
proc blocking_nets {markers free} {
  set block [ord::get_db_block]
  set blocking {}
  set kept {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $markers] {
    foreach source $sources {
      if {![regsub {^net:} $source {} name] || [dict exists $free $name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        lappend kept $name
      } else {
        lappend blocking $name
      }
    }
  }
  return [list [lsort -unique $blocking] [lsort -unique $kept]]
}

# Check the start for held wires in the way
# The legalizer places new cells under existing wires, and a cell's M2 pins
# and obstructions then short to them before anything is routed.
if {[[ord::get_db] getChip] ne "NULL"} {
  odb::dbChip_destroy [[ord::get_db] getChip]
}
read_def $start
drt::check_drc -output_file $reports/eco_route_start_drc.rpt
set channel [open $reports/eco_route_start_drc.rpt]
set markers_text [read $channel]
close $channel
set listed_free [dict create]
foreach name $listed {
  dict set listed_free $name 1
}
lassign [blocking_nets $markers_text $listed_free] released kept
puts "eco_route: the start has [regexp -all -line {^violation type:} $markers_text] markers,\
  [llength $released] held nets in them"
if {[llength $kept] > 0} {
  puts "eco_route: clock or rule nets in the way, never released: $kept"
}

# Release held nets over the new cells
# A held wire or via on M1 or M2 over a new cell can shut in its pins, which stops
# the router before it reports any marker (DRT-0073). Each held signal net
# with such a shape over a cell named in ECO_NEW_CELLS is released.
if {[info exists ::env(ECO_NEW_CELLS)] && $::env(ECO_NEW_CELLS) ne ""} {
  set block [ord::get_db_block]
  set grid 5000
  set boxes [dict create]
  foreach name [read_net_list $::env(ECO_NEW_CELLS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_route: new cell $name is not in $start"
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set gx [expr {[$box xMin] / $grid}]} {$gx <= [$box xMax] / $grid} {incr gx} {
      for {set gy [expr {[$box yMin] / $grid}]} {$gy <= [$box yMax] / $grid} {incr gy} {
        dict lappend boxes $gx,$gy $entry
      }
    }
  }
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set over {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $listed_free [$net getName]]
        || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set hit 0
    $itr begin $wire
    while {!$hit && [$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set gx [expr {$x0 / $grid}]} {!$hit && $gx <= $x1 / $grid} {incr gx} {
        for {set gy [expr {$y0 / $grid}]} {!$hit && $gy <= $y1 / $grid} {incr gy} {
          if {![dict exists $boxes $gx,$gy]} {
            continue
          }
          foreach entry [dict get $boxes $gx,$gy] {
            lassign $entry bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
              set hit 1
              break
            }
          }
        }
      }
    }
    if {$hit} {
      lappend over [$net getName]
    }
  }
  puts "eco_route: [llength $over] held nets run on M1 or M2 over new cells"
  set released [lsort -unique [concat $released $over]]
}
if {!$release} {
  set released {}
}

# Route in rounds until no held net is in the way
for {set round 1} {1} {incr round} {
  set free [load_and_hold $start $listed $released]
  set markers_text [route_free $reports $round]
  set markers [regexp -all -line {^violation type:} $markers_text]
  puts "eco_route: round $round left $markers markers"
  lassign [blocking_nets $markers_text $free] blocking kept
  if {[llength $kept] > 0} {
    puts "eco_route: clock or rule nets in the way, never released: $kept"
  }
  if {$markers == 0 || [llength $blocking] == 0 || $round >= $rounds || !$release} {
    break
  }
  puts "eco_route: releasing [llength $blocking] held nets in the way: $blocking"
  set released [lsort -unique [concat $released $blocking]]
}
file copy -force $reports/eco_route_drc_$round.rpt $reports/eco_route_drc.rpt
set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]
puts "eco_route: $antennas antenna violations"

# Check that every free net has wires
set open_nets {}
dict for {name net} $free {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets $name
  }
}
puts "eco_route: [llength $open_nets] nets left without wires [lrange $open_nets 0 9]"
write_def $work/routed.def

# List the nets routed again
set rerouted $reports/eco_route_rerouted.rpt
set channel [open $rerouted w]
puts $channel "# [dict size $free] nets routed again, [llength $released] of them held nets released"
foreach name [lsort [dict keys $free]] {
  puts $channel [expr {$name in $released ? "$name released" : $name}]
}
close $channel

# Splice the new wires into the start
exec $python $scripts/splice_routes.py $start $work/routed.def $rerouted $output_def >@ stdout 2>@ stderr

# Compare every held net with the start
set compare_status 0
if {[catch {exec $python $scripts/compare_routes.py $start $output_def --routed $rerouted --exact \
              --report $reports/eco_route_nets.rpt > $reports/eco_route_compare.log 2>@ stderr}]} {
  set compare_status 1
}
set channel [open $reports/eco_route_compare.log]
foreach line [split [read $channel] "\n"] {
  if {[string match compare_routes:* $line]} {
    puts $line
  }
}
close $channel

# Read the spliced layout back, check it whole and save it
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $output_def
drt::check_drc -output_file $reports/eco_route_final_drc.rpt
set channel [open $reports/eco_route_final_drc.rpt]
set final_markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set final_antennas [check_antennas -report_file $reports/eco_route_final_antenna.rpt]
puts "eco_route: the spliced layout has $final_markers markers and $final_antennas antenna violations"
write_db $output_odb

# Sum up the routing
set elapsed [expr {[clock seconds] - $started}]
set summary [open $reports/eco_route_summary.rpt w]
puts $summary "nets_listed [llength $listed]"
puts $summary "held_nets_released [llength $released]"
puts $summary "nets_rerouted [dict size $free]"
puts $summary "nets_held $held"
puts $summary "held_net_check [expr {$compare_status ? "FAIL" : "PASS"}]"
puts $summary "nets_without_wires [llength $open_nets]"
puts $summary "router_markers $markers"
puts $summary "antenna_violations $antennas"
puts $summary "final_check_markers $final_markers"
puts $summary "final_antenna_violations $final_antennas"
puts $summary "rounds $round"
puts $summary "seconds $elapsed"
close $summary
puts "eco_route: wrote $output_def and $output_odb in $elapsed s"

# Stop on markers, antennas, open nets or a changed held net
if {$markers > 0 || $antennas > 0 || $final_markers > 0 || $final_antennas > 0 || [llength $open_nets] > 0
    || $compare_status} {
  puts "eco_route: FAIL $markers router markers, $final_markers check markers, $antennas and $final_antennas antenna violations, [llength $open_nets] open nets,\
    held net check [expr {$compare_status ? "failed" : "passed"}]"
  exit 1
}
puts "eco_route: PASS [dict size $free] nets routed again ([llength $released] released), $held held nets unchanged"
