# Lane floorplan checks

source flow/common/plan.tcl
source flow/rxa_lane/settings.tcl

set die [$block getDieArea]
set die_left [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]

# Check the plan settings
check utilization_setting [near $plan_utilization 0.62 1e-9] \
  "the strip is planned at $plan_utilization of the core, the target is 0.62"
check outline [expr {[near $die_width $lane_die_width 0.001] && [near $die_height $lane_die_height 0.001]}] \
  [format "die %.3f x %.3f um, the fixed outline is %.3f x %.3f um" $die_width $die_height $lane_die_width $lane_die_height]
check channel_setting [expr {$plan_channel <= 12.0}] \
  "channel of $plan_channel um, at most 12 um"

# Check the die against the strip
# Width and height must come from one slot H: width H - channel, height
# H - band, each rounded up by at most one step.
set slot_across [expr {$die_width + $plan_channel}]
set slot_up [expr {$die_height + $plan_band}]
check die_slot [near $slot_across $slot_up [expr {$lane_width_step + $lane_height_step}]] \
  [format "die %.3f x %.3f um gives slots of %.3f and %.3f um" $die_width $die_height $slot_across $slot_up]

# Check the utilization
# The outline was sized at 62% for the cells of release 1.4, and placement
# adds port buffers, tie cells, spares and repair. Above 72% the clock tree
# and hold buffers will not fit.
set cell_area 0.0
set macros {}
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  if {[um [$box xMin]] < [lindex $core_box 0] - 1e-6 || [um [$box yMin]] < [lindex $core_box 1] - 1e-6
      || [um [$box xMax]] > [lindex $core_box 2] + 1e-6 || [um [$box yMax]] > [lindex $core_box 3] + 1e-6} {
    incr outside
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
check utilization [expr {$utilization >= 0.62 && $utilization <= 0.72}] \
  [format "%.1f%% of the core, between 62%% and 72%%" [expr {100.0 * $utilization}]]
check placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Check the keep-outs
# Cells and straps stay inside the core, so that the edge band holds only
# pins.
set margins [list [expr {[lindex $core_box 0] - $die_left}] [expr {[lindex $core_box 1] - $die_bottom}] \
  [expr {$die_right - [lindex $core_box 2]}] [expr {$die_top - [lindex $core_box 3]}]]
set margin_ok 1
foreach margin $margins expected [list $lane_margin_x $lane_margin_y $lane_margin_x $lane_margin_y] {
  if {![near $margin $expected 0.001]} {
    set margin_ok 0
  }
}
check core_margin $margin_ok [format "core inset by %.3f %.3f %.3f %.3f um" {*}$margins]
check cells_in_core [expr {$outside == 0}] "$outside cells outside the core"
# Straps may pass the core edge by the half rail and via they end on.
set overhang 0.05
set stray 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[um [$shape xMin]] < [lindex $core_box 0] - $overhang || [um [$shape xMax]] > [lindex $core_box 2] + $overhang
          || [um [$shape yMin]] < [lindex $core_box 1] - $overhang || [um [$shape yMax]] > [lindex $core_box 3] + $overhang} {
        incr stray
      }
    }
  }
}
check straps_in_core [expr {$stray == 0}] "$stray supply shapes outside the core"

# Check the macros
# The partition holds no macro, so none may appear and none needs an
# orientation.
check macros [expr {[llength $macros] == 0}] "[llength $macros] macros in the partition"

# Check the pin sides and layers
proc edge_of {box} {
  set edges {}
  if {[near [um [$box yMin]] $::die_bottom 0.001]} { lappend edges south }
  if {[near [um [$box yMax]] $::die_top 0.001]} { lappend edges north }
  if {[near [um [$box xMin]] $::die_left 0.001]} { lappend edges west }
  if {[near [um [$box xMax]] $::die_right 0.001]} { lappend edges east }
  return $edges
}

set wrong_side {}
set wrong_layer {}
set heights {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set side north
  foreach {patterns edge} [list $lane_south_pins south $lane_west_pins west $lane_east_pins east] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set layers [expr {$side in {north south} ? [list $lane_pin_layer_vertical] : $lane_pin_layers_horizontal}]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend wrong_side "$name (no pin)"
    continue
  }
  foreach box $boxes {
    if {$side ni [edge_of $box]} {
      lappend wrong_side "$name ([edge_of $box], not $side)"
    }
    if {[[$box getTechLayer] getName] ni $layers} {
      lappend wrong_layer "$name ([[$box getTechLayer] getName])"
    }
    dict set heights $name [list [[$box getTechLayer] getName] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}] \
      [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]]
  }
}
check pin_sides [expr {$signal_pins > 0 && [llength $wrong_side] == 0}] \
  "$signal_pins pins, [llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
check pin_layers [expr {$signal_pins > 0 && [llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] pins on other layers [lrange $wrong_layer 0 4]"

# Check that the ring crosses each channel straight
set unpaired {}
set pairs 0
dict for {name place} $heights {
  if {![string match ring_in_* $name]} {
    continue
  }
  incr pairs
  set partner [string map {ring_in_ ring_out_} $name]
  if {![dict exists $heights $partner]} {
    lappend unpaired "$name (no $partner)"
    continue
  }
  lassign $place layer height
  lassign [dict get $heights $partner] partner_layer partner_height
  if {$layer ne $partner_layer || ![near $height $partner_height 0.001]} {
    lappend unpaired "$name"
  }
}
check ring_heights [expr {$pairs > 0 && [llength $unpaired] == 0}] \
  "$pairs ring pins, [llength $unpaired] not level with their partner [lrange $unpaired 0 4]"

# Check the clock entries
foreach {clock edge} {core_clk north rx_clk south} {
  set offset [expr {[lindex [dict get $heights $clock] 2] - ($die_left + $die_right) / 2}]
  check ${clock}_pin [expr {abs($offset) <= 1.0}] [format "%.3f um from the middle of the $edge edge" $offset]
}

# Check the routing layers
# The partition routes on M1 to M6 and pins its supply on M6, so nothing of
# it may reach M7.
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
check routing_setting [expr {$lane_top_layer eq "M6" && [lindex [split $lane_signal_layers -] 1] eq "M6"
  && [lindex [split $lane_clock_layers -] 1] eq "M6"}] \
  "signal $lane_signal_layers, clock $lane_clock_layers, top $lane_top_layer"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
check routing_layers [expr {[llength $high] == 0}] \
  "[llength $high] pins or supply shapes above M6 [lrange [lsort -unique $high] 0 4]"

# Check the supply pins
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend supply_layers "$net:none"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers "$net:[[$box getTechLayer] getName]"
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check supply_pins [expr {$supply_layers eq [list VDD:$lane_supply_pin_layer VSS:$lane_supply_pin_layer]}] \
  "supply pins on $supply_layers"

# Check the scan flops
# Every flop but the reset synchronizers' must be a scan flop.
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[string match DFF* $master] && ![string match *reset_sync* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
check scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
  "$scan scan flops, [llength $plain] plain flops outside the reset synchronizers [lrange $plain 0 4]"

# Chains for the common checks
set scan_chain_map $lane_scan_chains

# Spare groups for the common checks
set spare_grid $lane_spare_grid
set spare_area $core_box
set spare_gated 0
