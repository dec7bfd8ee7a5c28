# Top floorplan checks

source flow/ludhiana_rxa/settings.tcl

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Box of a top pin and its layer
proc pin_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list {*}[box_um $shape] [[$shape getTechLayer] getName]]
}

proc pin_edge {pin} {
  lassign $pin x0 y0 x1 y1
  set tolerance 0.5
  if {$y0 <= $tolerance} {
    return south
  }
  if {$y1 >= $::die_height - $tolerance} {
    return north
  }
  if {$x0 <= $tolerance} {
    return west
  }
  if {$x1 >= $::die_width - $tolerance} {
    return east
  }
  return inside
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Net of the top pin that drives a net straight or through one buffer
proc port_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      if {[$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# Count the partition pins of a kind that a top pin drives, and those of
# them whose top pin is off their line (0 compares x, 1 compares y)
proc alignment {inst pattern axis} {
  set joined 0
  set misaligned 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [port_net $net]
    if {[llength [$net getBTerms]] != 1} {
      continue
    }
    incr joined
    set pin [pin_of [[lindex [$net getBTerms] 0] getName]]
    set inner [box_um [$iterm getBBox]]
    set low $axis
    set high [expr {$axis + 2}]
    if {$pin eq {} || ![near [expr {[lindex $pin $low] + [lindex $pin $high]}] \
        [expr {[lindex $inner $low] + [lindex $inner $high]}] 0.002]} {
      incr misaligned
    }
  }
  return [list $joined $misaligned]
}

# Check the settings
check channel_setting [expr {$plan_channel <= 12.0}] "channel of $plan_channel um, at most 12 um"
check top_layer_setting [expr {$top_top_layer eq "M7" && [lindex [split $top_signal_layers -] end] eq "M7"}] \
  "signals route on $top_signal_layers, the top layer is M7"
check supply_pin_setting [expr {$top_supply_pin_layer eq "M9"}] "supply pins on $top_supply_pin_layer"

# Check the strip
check die_strip [expr {$die_width / $die_height > 7.5 && $die_width / $die_height < 8.5}] \
  [format "die %.3f x %.3f um, %.2f to 1" $die_width $die_height [expr {$die_width / $die_height}]]

# Check the partitions
# Eight copies stand in one row along the south edge, lane 0 at the west,
# unturned, with channels of at most 12 um between them.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxa_lane"} {
    lappend lanes [list [um [[$inst getBBox] xMin]] $inst]
  }
}
set lanes [lsort -real -index 0 $lanes]
check lane_count [expr {[llength $lanes] == 8}] "[llength $lanes] rxa_lane copies"
set lane_boxes {}
set order {}
set bad_orient {}
set bad_row {}
foreach entry $lanes {
  set inst [lindex $entry 1]
  set box [box_um [$inst getBBox]]
  lappend lane_boxes $box
  lappend order [$inst getName]
  if {[$inst getOrient] ne "R0"} {
    lappend bad_orient [$inst getName]
  }
  # Four rows of receive pin buffers and the halo fit under a partition.
  if {[lindex $box 1] > 3.0 || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend bad_row [$inst getName]
  }
}
check lane_order [expr {$order eq {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}}] \
  "west to east: $order"
check lane_orient [expr {[llength $bad_orient] == 0}] "[llength $bad_orient] copies turned or mirrored [join $bad_orient { }]"
check lane_row [expr {[llength $bad_row] == 0}] \
  "[llength $bad_row] copies loose or over 3 um above the south edge [join $bad_row { }]"
set widest 0.0
set narrowest 1e9
for {set k 1} {$k < [llength $lane_boxes]} {incr k} {
  set gap [expr {[lindex $lane_boxes $k 0] - [lindex $lane_boxes [expr {$k - 1}] 2]}]
  set widest [expr {max($widest, $gap)}]
  set narrowest [expr {min($narrowest, $gap)}]
}
check channels [expr {[llength $lane_boxes] == 8 && $widest <= 12.0 && $narrowest > 0}] \
  [format "channels %.3f to %.3f um, at most 12 um" $narrowest $widest]
set lane_top [expr {[llength $lane_boxes] ? [lindex $lane_boxes 0 3] : 0}]

# Check the memories
# Each port's four memories stand in the north band above the boundary of its
# second and third lanes, as two mirrored pairs whose pin edges face each
# other across a logic channel.
foreach port {0 1} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $top_sram_master && [string match *u_port${port}* [$inst getName]]} {
      lappend srams [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set srams [lsort -real -index 0 $srams]
  check port${port}_memory_count [expr {[llength $srams] == 4}] "[llength $srams] memories in u_port$port"
  if {[llength $srams] != 4 || [llength $lane_boxes] != 8} {
    continue
  }
  set orients {}
  set boxes {}
  foreach entry $srams {
    lappend orients [[lindex $entry 1] getOrient]
    lappend boxes [box_um [[lindex $entry 1] getBBox]]
  }
  check port${port}_memory_orient [expr {$orients eq $top_sram_orients}] \
    "west to east $orients, pairs facing their pins: $top_sram_orients"
  set left [lindex $lane_boxes [expr {4 * $port + 1}] 2]
  set right [lindex $lane_boxes [expr {4 * $port + 2}] 0]
  set target [expr {($left + $right) / 2}]
  set centre [expr {([lindex $boxes 0 0] + [lindex $boxes 3 2]) / 2}]
  check port${port}_memory_place [expr {abs($centre - $target) <= 2.0}] \
    [format "cluster centre %.2f um, lane boundary %.2f um" $centre $target]
  set in_band 1
  foreach box $boxes {
    if {[lindex $box 1] < $lane_top + $top_halo || [lindex $box 3] > $die_height - $top_halo} {
      set in_band 0
    }
  }
  check port${port}_memory_band $in_band "memories between the partitions and the north edge"

  # Soft blockages over the two logic channels
  set covered 0
  foreach pair {{0 1} {2 3}} {
    set gap [list [lindex $boxes [lindex $pair 0] 2] [lindex $boxes 0 1] \
      [lindex $boxes [lindex $pair 1] 0] [lindex $boxes 0 3]]
    foreach blockage [$block getBlockages] {
      set area [box_um [$blockage getBBox]]
      if {[$blockage isSoft] && [near [lindex $area 0] [lindex $gap 0] 0.01]
          && [near [lindex $area 2] [lindex $gap 2] 0.01]} {
        incr covered
        break
      }
    }
  }
  check port${port}_channel_blockages [expr {$covered == 2}] "$covered of 2 logic channels softly blocked"
}

# Check the port pipelines
# Transit registers stand halfway between the decoder pins and the east edge,
# and the MAC output registers at the east edge, within a guide width.
proc register_spread {patterns} {
  set xs {}
  foreach inst [$::block getInsts] {
    if {![string match {*DFF*} [[$inst getMaster] getName]]
        && ![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend xs [expr {($x0 + $x1) / 2}]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set xs [lsort -real $xs]
  return [list [llength $xs] [lindex $xs 0] [lindex $xs end]]
}

set east [expr {$die_width - $top_core_margin_x}]
set outputs {}
foreach port {0 1} {
  set patterns {}
  foreach pattern $top_transit_registers {
    lappend patterns *u_port${port}?$pattern
  }
  foreach pattern $top_output_registers {
    lappend outputs *u_port${port}?$pattern
  }
  set middle [expr {((4 * $port + 2) * $die_width / 8 + $east) / 2}]
  set spread [register_spread $patterns]
  if {$spread eq {}} {
    check port${port}_transit 0 "no transit registers in u_port$port"
    continue
  }
  lassign $spread count low high
  check port${port}_transit [expr {$low >= $middle - $top_guide_width && $high <= $middle + $top_guide_width}] \
    [format "%d registers from %.1f to %.1f um, guide at %.1f um" $count $low $high $middle]
}
set spread [register_spread $outputs]
if {$spread eq {}} {
  check mac_outputs 0 "no MAC output registers"
} else {
  lassign $spread count low high
  check mac_outputs [expr {$low >= $east - 2 * $top_guide_width}] \
    [format "%d registers from %.1f to %.1f um, east edge at %.1f um" $count $low $high $east]
}

# Check the keep-outs
# No cell may stand within the halo of a partition or memory.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [grow [box_um [$inst getBBox]] [expr {$top_halo - 0.001}]]
  }
}
set intruders {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [box_um [$inst getBBox]]
  foreach halo $blocks {
    if {[overlaps $box $halo]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
check keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a block's halo [lrange $intruders 0 4]"
check placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Check the utilization of the rows beside the blocks
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
check utilization [expr {$utilization <= $top_max_utilization}] \
  [format "%.1f%% of the rows, at most %.0f%%" [expr {100.0 * $utilization}] [expr {100.0 * $top_max_utilization}]]

# Check the regional clock gates
set clock_pin [pin_of core_clk]
if {$clock_pin eq {}} {
  check clock_gates 0 "core_clk has no pin"
} else {
  set pin_x [expr {([lindex $clock_pin 0] + [lindex $clock_pin 2]) / 2}]
  set pin_y [lindex $clock_pin 3]
  set far {}
  set found 0
  foreach gate $top_gate_order {
    foreach inst [$block getInsts] {
      if {[string match ${gate}* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        incr found
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set distance [expr {hypot(($x0 + $x1) / 2 - $pin_x, ($y0 + $y1) / 2 - $pin_y)}]
        if {$distance > $top_gate_reach} {
          lappend far [format "%s %.1f um" $gate $distance]
        }
      }
    }
  }
  check clock_gates [expr {$found == [llength $top_gate_order] && [llength $far] == 0}] \
    "$found of [llength $top_gate_order] gates, [llength $far] beyond $top_gate_reach um of core_clk [join $far {, }]"
}

# Check the pin sides
proc check_side {name patterns edge {from {}} {to {}}} {
  set ports [ports_matching $patterns]
  set wrong {}
  foreach port $ports {
    set pin [pin_of $port]
    if {$pin eq {} || [pin_edge $pin] ne $edge} {
      lappend wrong $port
      continue
    }
    set along [expr {$edge in {north south} ? ([lindex $pin 0] + [lindex $pin 2]) / 2 : ([lindex $pin 1] + [lindex $pin 3]) / 2}]
    if {$from ne {} && ($along < $from || $along > $to)} {
      lappend wrong $port
    }
  }
  check $name [expr {[llength $ports] > 0 && [llength $wrong] == 0}] \
    "[llength $ports] pins on the $edge edge, [llength $wrong] misplaced [lrange $wrong 0 4]"
}

set middle [expr {$die_width / 2}]
set half [expr {$top_north_middle_span / 2}]
set own_scan_pins [lmap name [top_own_scan_ports] {string map {[ \\[ ] \\]} $name}]
check_side north_middle_pins [concat core_clk $top_north_middle_pins $own_scan_pins] north \
  [expr {$middle - $half}] [expr {$middle + $half}]
if {$clock_pin ne {}} {
  set pin_x [expr {([lindex $clock_pin 0] + [lindex $clock_pin 2]) / 2}]
  check core_clk_pin [near $pin_x $middle 0.5] [format "core_clk at %.2f um, middle %.2f um" $pin_x $middle]
}
if {[llength $lane_boxes] == 8} {
  set slot [expr {$die_width / 8}]
  set half [expr {$top_north_port_span / 2}]
  foreach port {0 1} {
    set centre [expr {(4 * $port + 2) * $slot}]
    check_side port${port}_decoder_pins [list cw${port}_* cb${port}_*] north \
      [expr {$centre - $half}] [expr {$centre + $half}]
  }
  # Each lane's receive pins lie under its partition and line up with the
  # partition pins they drive.
  foreach entry $lanes {
    set inst [lindex $entry 1]
    set k [string range [$inst getName] end end]
    set box [box_um [$inst getBBox]]
    check_side lane${k}_receive_pins [list rx_clk$k rx_rst_n$k rx_data$k*] south [lindex $box 0] [lindex $box 2]
    lassign [alignment $inst rx_* 0] joined misaligned
    check lane${k}_receive_alignment [expr {$joined > 0 && $misaligned == 0}] \
      "$joined receive pins wired to [$inst getName], $misaligned off their partition pin"
    set scan_pins {}
    for {set chain [expr {6 * $k}]} {$chain < 6 * $k + 6} {incr chain} {
      lappend scan_pins "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
    }
    check_side lane${k}_scan_pins $scan_pins north [lindex $box 0] [lindex $box 2]
  }
}
# The ring inputs stand level with lane 0's ring pins.
if {[llength $lanes] == 8} {
  lassign [alignment [lindex $lanes 0 1] ring_in_* 1] joined misaligned
  check ring_alignment [expr {$joined > 0 && $misaligned == 0}] \
    "$joined ring inputs wired to u_lane0, $misaligned off their partition pin"
}
check_side east_pins $top_east_pins east [expr {$top_halo - 0.01}] [expr {$die_height - $top_halo + 0.01}]
check_side west_pins [concat $top_west_pins ring_in_*] west

# Check the pin layers
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [pin_of [$bterm getName]]
  if {$pin eq {}} {
    continue
  }
  set allowed [expr {[pin_edge $pin] in {north south} ? [list $top_pin_layer_vertical] : $top_pin_layers_horizontal}]
  if {[lindex $pin 4] ni $allowed} {
    lappend wrong_layer [$bterm getName]
  }
}
check pin_layers [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] pins off $top_pin_layer_vertical north and south, $top_pin_layers_horizontal east and west"

# Check the supply grid
# M7 straps join every partition through M6 to M7 vias, M5 straps every
# memory, and the M8 and M9 mesh carries the supply pins.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check ${net_name}_grid 0 "no $net_name net"
    continue
  }
  set layers {}
  set via_boxes {}
  set strap_boxes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        lappend via_boxes [list {*}[box_um $shape] [[$via getBottomLayer] getName]]
      } else {
        set layer [[$shape getTechLayer] getName]
        dict incr layers $layer
        lappend strap_boxes [list {*}[box_um $shape] $layer]
      }
    }
  }
  set missing {}
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend missing $layer
    }
  }
  check ${net_name}_layers [expr {[llength $missing] == 0}] \
  "$net_name straps on [lsort [dict keys $layers]], missing [llength $missing] [join $missing { }]"
  set unjoined {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list rxa_lane $top_sram_master]} {
      continue
    }
    set box [box_um [$inst getBBox]]
    set joined 0
    if {$master eq "rxa_lane"} {
      foreach via $via_boxes {
        if {[lindex $via 4] eq "M6" && [overlaps $via $box]} {
          set joined 1
          break
        }
      }
    } else {
      foreach via $via_boxes {
        if {[lindex $via 4] eq "M4" && [overlaps $via $box]} {
          set joined 1
          break
        }
      }
    }
    if {!$joined} {
      lappend unjoined [$inst getName]
    }
  }
  check ${net_name}_blocks [expr {[llength $unjoined] == 0}] "[llength $unjoined] blocks without $net_name vias [lrange $unjoined 0 4]"
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  check ${net_name}_pins [expr {$pin_layers eq $top_supply_pin_layer}] "supply pins on $pin_layers"
}

# Check the lanes' scan ports
# Lane k's chain j passes straight from scan_in[6k+j] to scan_out[6k+j].
set astray {}
set joined 0
foreach entry $lanes {
  set inst [lindex $entry 1]
  set k [string range [$inst getName] end end]
  for {set j 0} {$j < 6} {incr j} {
    set chain [expr {6 * $k + $j}]
    set input [scan_driver [[$inst findITerm "scan_in\[$j\]"] getNet]]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set source [expr {$output eq "NULL" ? "none" : [scan_driver [$output getNet]]}]
    if {$input ne [list port "scan_in\[$chain\]"]} {
      lappend astray "[$inst getName]/scan_in\[$j\] from [driver_name $input]"
    } elseif {[lindex $source 0] ne "pin" || [lindex $source 1] ne $inst || [lindex $source 2] ne "scan_out\[$j\]"} {
      lappend astray "scan_out\[$chain\] from [driver_name $source]"
    } else {
      incr joined
    }
  }
}
check lane_scan_ports [expr {$joined == 48 && [llength $astray] == 0}] \
  "$joined of 48 lane chains on their own top ports [some $astray]"

# Chains for the common checks
set scan_chain_map $top_scan_chains

# Spare groups for the common checks
set spare_grid $top_spare_grid
set spare_area [top_spare_area]
set spare_gated 1
