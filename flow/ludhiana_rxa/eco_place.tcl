# SKEW ECO: patch and placement on the routed top

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the routed release at both corners
set corner_libs [dict create \
  SS [concat $::env(LIBS_SS) $::env(SRAM_LIB) $::env(LANE_LIB_SS)] \
  FF [concat $::env(LIBS_FF) $::env(SRAM_LIB) $::env(LANE_LIB_FF)]]
define_corners SS FF
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source $::env(ECO_PATCH)

# Note where every cell stands
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
puts "eco: [dict size $start_places] cells at the start"
set channel [open $build/eco_clock_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $channel [$net getName]
  }
}
close $channel

# Centre of an instance in um
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets that carry the same value as a net through buffers
# A cut net of the patch may be taken from any of them; the one nearest the
# new cell keeps its wire short, as on the reset and ring buses.
proc eco_equivalents {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending] > 0 && [llength $found] < 4000} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [lsearch -exact $found $next] < 0} {
        lappend found $next
        lappend pending $next
      }
    }
  }
  return $found
}

# Pins of a net as points in um
proc eco_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] $net]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] $net]
  }
  return $points
}

# Nets that feed only scan inputs, through buffers and hold cells
proc eco_scan_only {net depth} {
  set found 0
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      incr found
    } elseif {$depth < 40 && [regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL" || ![eco_scan_only $next [expr {$depth + 1}]]} {
        return 0
      }
      incr found
    } else {
      return 0
    }
  }
  return [expr {$found > 0}]
}

# First pin of a flop's hop to its successor in its chain
# The hop runs from the flop's QN, through buffers and hold cells that feed
# nothing else, to the next flop's SI. The pin returned is the one on the QN
# net: the SI itself, or the input of the hop's first buffer. A flop whose
# hop shares a buffer with functional loads has none.
proc eco_chain_hop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [eco_scan_only $next 0]} {
        return $iterm
      }
    }
  }
  return {}
}

# Resolve a net reference of the patch
# A cut net is a list of points on all its equivalent nets; a new net is
# created once.
set new_nets [dict create]
set cut_points [dict create]
proc eco_reference {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      return [list new $name]
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: $reference has no net in the layout"
  }
  set key [$net getName]
  if {![dict exists $::cut_points $key]} {
    set points {}
    foreach equivalent [eco_equivalents $net] {
      lappend points {*}[eco_points $equivalent]
    }
    dict set ::cut_points $key $points
  }
  return [list cut $key]
}

# Nearest point of a cut net to a place
proc eco_nearest {key place} {
  set best {}
  set best_distance 1e12
  foreach point [dict get $::cut_points $key] {
    set distance [eco_distance $point $place]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Create the cone cells and the new flops
# New flops become scan flops of their own size and flavour, as the flow's
# scan swap makes them.
set cells [dict create]
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: can't create $name of $master"
  }
  set pins {}
  foreach connection $connections {
    lassign $connection pin kind net_name port_pin
    lappend pins [list $pin [eco_reference [lrange $connection 1 end]]]
  }
  dict set cells $name [list $inst $pins]
}
set flops [dict create]
foreach register $eco_registers {
  lassign $register name master data output clock siblings
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
    error "eco: $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  set pins [list [list D [eco_reference $data]] [list QN [eco_reference $output]]]
  dict set cells $name [list $inst $pins]
  dict set flops $name [list $inst $clock $siblings]
}
puts "eco: created [dict size $cells] cells, [dict size $flops] of them flops, and [dict size $new_nets] nets"

# Pins that the patch reconnects
set reconnect_places [dict create]
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the layout"
  }
  set key [lindex [eco_reference $reference] 1]
  dict lappend reconnect_places $key [eco_centre $inst]
}

# Estimate each new cell's place from its neighbours
# Each cell moves to the weighted mean of the cells on its nets, the nearest
# point of each cut net and the registers that it feeds; fixed points weigh
# four times a neighbour, so that a cluster of new cells settles by its
# anchors. A cell starts at the mean of its anchors on nets of few pins. Once
# settled, each new flop takes the place of the nearest release flop on its
# clock, whose leaf net it then shares, and the logic settles again.
set net_cells [dict create]
dict for {name entry} $cells {
  foreach pin [lindex $entry 1] {
    lassign [lindex $pin 1] kind key
    if {$kind eq "new"} {
      dict lappend net_cells $key $name
    }
  }
}
set places [dict create]
set all_x {}
set all_y {}
dict for {name entry} $cells {
  set xs {}
  set ys {}
  foreach pin [lindex $entry 1] {
    lassign [lindex $pin 1] kind key
    if {$kind eq "cut" && [llength [dict get $cut_points $key]] <= 24} {
      foreach point [dict get $cut_points $key] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    } elseif {$kind eq "new" && [dict exists $reconnect_places $key]} {
      foreach point [dict get $reconnect_places $key] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
  }
  if {[llength $xs] > 0} {
    set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set places $name $place
    lappend all_x [lindex $place 0]
    lappend all_y [lindex $place 1]
  }
}
set start_x [expr {[tcl::mathop::+ {*}$all_x] / [llength $all_x]}]
set start_y [expr {[tcl::mathop::+ {*}$all_y] / [llength $all_y]}]
dict for {name entry} $cells {
  if {![dict exists $places $name]} {
    dict set places $name [list $start_x $start_y]
  }
}
# A leaf net takes a few new flops at most, so that its slew and the tree's
# balance stay near the release's.
set fixed_flops [dict create]
set leaf_of [dict create]
set leaf_loads [dict create]
set leaf_limit 4
set anchor_weight 4.0
for {set round 0} {$round < 160} {incr round} {
  if {$round == 100} {
    dict for {name entry} $flops {
      lassign $entry inst clock siblings
      set ranked {}
      foreach sibling_name $siblings {
        set sibling [$block findInst $sibling_name]
        if {$sibling eq "NULL" || ![string match SDFH* [[$sibling getMaster] getName]]} {
          continue
        }
        lappend ranked [list [eco_distance [eco_centre $sibling] [dict get $places $name]] $sibling]
      }
      set best {}
      foreach candidate [lsort -real -index 0 $ranked] {
        set sibling [lindex $candidate 1]
        set leaf [[[$sibling findITerm CLK] getNet] getName]
        if {[dict exists $leaf_loads $leaf] && [dict get $leaf_loads $leaf] >= $leaf_limit} {
          continue
        }
        if {[eco_chain_hop [[$sibling findITerm QN] getNet]] eq {}} {
          continue
        }
        set best $sibling
        break
      }
      if {$best eq {}} {
        error "eco: no release flop with room on its leaf net shares the clock of $name"
      }
      dict incr leaf_loads [[[$best findITerm CLK] getNet] getName]
      dict set leaf_of $name $best
      dict set places $name [eco_centre $best]
      dict set fixed_flops $name 1
    }
  }
  set moved [dict create]
  dict for {name entry} $cells {
    if {[dict exists $fixed_flops $name]} {
      continue
    }
    set here [dict get $places $name]
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach pin [lindex $entry 1] {
      lassign [lindex $pin 1] kind key
      if {$kind eq "cut"} {
        lassign [eco_nearest $key $here] x y
        set sum_x [expr {$sum_x + $anchor_weight * $x}]
        set sum_y [expr {$sum_y + $anchor_weight * $y}]
        set weight [expr {$weight + $anchor_weight}]
        continue
      }
      foreach other [dict get $net_cells $key] {
        if {$other ne $name} {
          lassign [dict get $places $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          set weight [expr {$weight + 1.0}]
        }
      }
      if {[dict exists $reconnect_places $key]} {
        foreach point [dict get $reconnect_places $key] {
          set sum_x [expr {$sum_x + $anchor_weight * [lindex $point 0]}]
          set sum_y [expr {$sum_y + $anchor_weight * [lindex $point 1]}]
          set weight [expr {$weight + $anchor_weight}]
        }
      }
    }
    if {$weight > 0} {
      dict set moved $name [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
  set places [dict merge $places $moved]
}

# Connect every pin
# A cut net is joined where it passes nearest the cell.
set touched [dict create]
proc eco_connect {iterm net} {
  $iterm connect $net
  dict set ::touched [$net getName] 1
}
dict for {name entry} $cells {
  lassign $entry inst pins
  set here [dict get $places $name]
  foreach pin $pins {
    lassign $pin pin_name reference
    lassign $reference kind key
    if {$kind eq "new"} {
      set net [dict get $new_nets $key]
    } else {
      set net [lindex [eco_nearest $key $here] 2]
    }
    eco_connect [$inst findITerm $pin_name] $net
  }
}

# Clock and scan-enable the new flops from their neighbour's nets
dict for {name entry} $flops {
  lassign $entry inst clock siblings
  set sibling [dict get $leaf_of $name]
  eco_connect [$inst findITerm CLK] [[$sibling findITerm CLK] getNet]
  eco_connect [$inst findITerm SE] [[$sibling findITerm SE] getNet]
}

# Reconnect the changed registers
set released {}
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  dict set touched [$old getName] 1
  lappend released $old
  lassign [eco_reference $reference] kind key
  eco_connect $iterm [dict get $new_nets $key]
}

# Stitch each new flop into its neighbour's chain, right after it
# The neighbour's clock is the new flop's, so each chain keeps one clock. The
# new flop takes the neighbour's QN, and the neighbour's hop to its old
# successor, buffers and all, now starts from the new flop's QN.
set chain_tail [dict create]
set chain_next [dict create]
set chain_inserts {}
dict for {name entry} $flops {
  lassign $entry inst clock siblings
  set sibling [dict get $leaf_of $name]
  set previous [expr {[dict exists $chain_tail [$sibling getName]] ? [dict get $chain_tail [$sibling getName]] : $sibling}]
  set previous_net [[$previous findITerm QN] getNet]
  set hop [eco_chain_hop $previous_net]
  if {$hop eq {}} {
    error "eco: [$previous getName] ends its chain; $name needs another neighbour"
  }
  if {[[$hop getMTerm] getName] eq "SI"} {
    dict set chain_next [[$hop getInst] getName] 1
  }
  $hop disconnect
  dict set touched [$previous_net getName] 1
  eco_connect $hop [[$inst findITerm QN] getNet]
  eco_connect [$inst findITerm SI] $previous_net
  dict set chain_tail [$sibling getName] $inst
  lappend chain_inserts [list $name [$previous getName]]
  puts "eco: $name clocked from [[[$inst findITerm CLK] getNet] getName], scan after [$previous getName]"
}

# Remove the cells that no longer drive anything
# Only the fan-in of the released register inputs is swept; clock cells,
# flops and macros stay.
set removed {}
set removed_nets {}
set pending $released
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq {}} {
    dict unset touched [$net getName]
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDFH|DFF|ICG|DHL|DLL|TAP|FILLER|DECAP)} $master] || [[$driver getMaster] isBlock]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      dict set touched [$input getName] 1
      lappend pending $input
    }
  }
  lappend removed [list [$driver getName] $master]
  lappend removed_nets [$net getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: removed [llength $removed] cells that drove nothing"

# Clear room around the new cells
# Fill within a few rows and microns of each new cell is taken out, and put
# back after legalization wherever no new cell landed.
set window_x 25.0
set window_y 5.0
set fill_taken [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  lassign [eco_centre $inst] x y
  foreach {name place} $places {
    if {abs([lindex $place 0] - $x) < $window_x && abs([lindex $place 1] - $y) < $window_y} {
      dict set fill_taken [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "eco: took out [dict size $fill_taken] fill cells"

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name entry} $cells {
  set inst [lindex $entry 0]
  lassign [dict get $places $name] x y
  $inst setLocation [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2)}] \
    [expr {round($y * $dbu - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement {60 6}
check_placement

# Repair the new paths alone
# Every release cell and every net that the patch left alone is held, so
# that sizing and buffering act only on new cells and on nets that gained or
# lost pins. The wires are estimated from the placement here; the routed
# wires are checked after routing.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC) $corner_libs
set_dont_use $::env(DONT_USE)
top_set_wire_values
set_routing_layers -signal $top_signal_layers -clock M6-M7
foreach inst $locked {
  $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement

# Leave the release's own endpoints out of the repairs
# Placement estimates of the release's routed nets read setup and hold
# misses that its extracted wires do not have, and repairs then put hold
# cells in front of release pins. The repairs here see only the new and the
# changed registers; paths that end at release registers are checked on the
# extracted wires after routing. The false paths live in this session only.
set reconnected [dict create]
foreach entry $eco_reconnect {
  dict set reconnected [lindex $entry 0] 1
}
set release_ends {}
foreach inst $locked {
  set master [$inst getMaster]
  if {[dict exists $reconnected [$inst getName]] || [dict exists $chain_next [$inst getName]]} {
    continue
  }
  if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
    lappend release_ends [string map {\\ {}} [$inst getName]]
  }
}
foreach mode {func shift} {
  set_mode $mode
  set_false_path -to [get_cells $release_ends]
  set_false_path -to [all_outputs]
}
set_mode func
foreach scene {SS FF} {
  lassign [corner_slack $scene max] worst total
  puts [format "eco: setup at %s before repair, worst %.1f ps, total %.1f ps" $scene $worst $total]
}
repair_design
repair_timing -setup -setup_margin 20 -skip_pin_swap
foreach scene {SS FF} {
  lassign [corner_slack $scene max] worst total
  puts [format "eco: setup at %s after repair, worst %.1f ps, total %.1f ps" $scene $worst $total]
}
# Repair hold on new nets alone
# A hold cell on a touched release net delays the release loads that it
# takes with it: one on the port enable's buffer tree took a release path
# 45 ps below setup at sign-off. Hold misses at release ends are mended
# after routing, on the extracted wires, by the hold stage.
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
top_repair_hold 8
foreach scene {FF SS shift_FF shift_SS} {
  lassign [corner_slack $scene min] worst total
  puts [format "eco: hold at %s after repair, worst %.1f ps, total %.1f ps" $scene $worst $total]
}
set new_flops [get_cells [lmap name [dict keys $flops] {string map {\\ {}} $name}]]
set new_ends [concat $new_flops [get_cells [lmap entry $eco_reconnect {string map {\\ {}} [lindex $entry 0]}]]]
report_checks -path_delay max -scenes SS -to $new_ends -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/eco_place_setup_SS.rpt
foreach scene {SS FF} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay max -scenes $scene -to $new_ends -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  puts [format "eco: setup at %s into the new and changed registers, worst %.1f ps" $scene $worst]
}
foreach scene {FF SS shift_FF shift_SS} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay min -scenes $scene -to $new_ends -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  puts [format "eco: hold at %s into the new and changed registers, worst %.1f ps" $scene $worst]
}
detailed_placement -max_displacement {60 6}
check_placement
foreach inst $locked {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Note the cells and nets that repair added
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] && ![dict exists $cells $name]} {
    dict set cells $name [list $inst {}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# Put the fill back where it fits
set new_boxes [dict create]
dict for {name entry} $cells {
  set box [[lindex $entry 0] getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_removed {}
set fill_kept 0
dict for {name entry} $fill_taken {
  lassign $entry master x y orient
  set width [[$db findMaster $master] getWidth]
  set overlap 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_kept
}
puts "eco: put back $fill_kept fill cells, [llength $fill_removed] gave way to new cells"

# Fill the gaps that are left
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECOFILL_ $fillers
check_placement

# Join the supply pins of new cells and fill
# The rules are given again, because a layout read from DEF carries none.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Count what changed
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] location master
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set channel [open $reports/eco_place.rpt w]
puts $channel "cells_created [dict size $cells]"
puts $channel "flops_created [dict size $flops]"
puts $channel "cells_removed [llength $removed]"
puts $channel "fill_removed [llength $fill_removed]"
puts $channel "cells_moved $moved"
puts $channel "cells_resized $resized"
puts $channel "nets_touched [dict size $touched]"
foreach entry $removed {
  puts $channel "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach name $fill_removed {
  puts $channel "fill_removed $name"
}
dict for {name entry} $flops {
  puts $channel "flop $name [[[[lindex $entry 0] findITerm CLK] getNet] getName]"
}
foreach entry $chain_inserts {
  puts $channel "scan_insert [lindex $entry 0] [lindex $entry 1]"
}
close $channel
set channel [open $build/eco_removed_nets.txt w]
foreach name $removed_nets {
  puts $channel $name
}
close $channel
set channel [open $build/eco_cells.txt w]
dict for {name entry} $cells {
  puts $channel $name
}
close $channel
set channel [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
puts "eco: $moved release cells moved, $resized resized, [dict size $touched] nets to route"
if {$moved > 0} {
  puts "eco: release cells moved"
  exit 1
}

# Take the wires off the touched nets and save the placed patch
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $build/5_eco_place.odb
write_def $build/5_eco_place.def
puts "eco: wrote $build/5_eco_place.odb"
