# Top floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the design
top_read_lefs
top_read_libraries
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design ludhiana_rxa
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc names_of {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

proc index_of {name} {
  regexp {(\d+)\D*$} $name -> index
  return $index
}

# Top port wired straight to a partition pin, or none
proc port_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    return ""
  }
  return [lindex [$net getBTerms] 0]
}

proc pin_layer {iterm} {
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  return [[$box getTechLayer] getName]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Size the strip from the partition
set lane_master [[ord::get_db] findMaster rxa_lane]
set lane_width [to_um [$lane_master getWidth]]
set lane_height [to_um [$lane_master getHeight]]
set slot [expr {ceil(($lane_width + $plan_channel) / $top_x_grid) * $top_x_grid}]
set lane_y [snap $top_lane_y $top_y_grid]
set die_width [expr {8 * $slot}]
set die_height [expr {ceil(($lane_y + $lane_height + $plan_band) / 0.27) * 0.27}]
puts [format "floorplan: partition %.3f x %.3f um, slot %.3f um, die %.3f x %.3f um" \
  $lane_width $lane_height $slot $die_width $die_height]

# Make the die, rows and tracks
set core [list $top_core_margin_x $top_core_margin_y \
  [expr {$die_width - $top_core_margin_x}] [expr {$die_height - $top_core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $top_site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# Place the lane partitions west to east along the south edge
set lanes [lsort -command {apply {{a b} {expr {[index_of $a] - [index_of $b]}}}} \
  [names_of [get_cells -filter "ref_name == rxa_lane" *]]]
if {[llength $lanes] != 8} {
  error "floorplan: expected 8 rxa_lane instances, found [llength $lanes]"
}
set lane_offset [snap [expr {($slot - $lane_width) / 2}] $top_x_grid]
foreach lane $lanes {
  set x [expr {[index_of $lane] * $slot + $lane_offset}]
  place_macro -macro_name $lane -location "$x $lane_y" -orientation R0 -exact
}
set lane_top [expr {$lane_y + $lane_height}]
puts [format "floorplan: channels %.3f um between partitions" [expr {$slot - $lane_width}]]

# Place each port's memories above the middle of its lanes
# West to east they follow the lane index in their instance names. The first
# of each pair is mirrored, so both face their west-edge pins into the logic
# channel between them.
set sram_master [[ord::get_db] findMaster $top_sram_master]
set sram_width [to_um [$sram_master getWidth]]
set sram_height [to_um [$sram_master getHeight]]
set sram_y [expr {ceil(($lane_top + $top_sram_lift) / 0.048) * 0.048}]
set cluster_width [expr {4 * $sram_width + 2 * $top_logic_channel + $top_back_gap}]
set gaps [list $top_logic_channel $top_back_gap $top_logic_channel 0]

# Memory x with its pins between two M5 tracks
# The pins sit on M4 at one side edge. With an M5 track through the pin
# column, the router reaches every pin from above on that one track, and
# left hundreds of spacing errors and shorts there (run R1).
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [to_um [lindex $m5_tracks 0]]
set m5_pitch [to_um [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
set sram_pin_inset [to_um [[[lindex [[$sram_master findMTerm rclk] getMPins] 0] getBBox] xMax]]
proc pin_clear_x {x orient} {
  if {$orient eq "MY"} {
    set pin [expr {$x + $::sram_width - $::sram_pin_inset / 2}]
  } else {
    set pin [expr {$x + $::sram_pin_inset / 2}]
  }
  set middle [expr {$::m5_origin + (floor(($pin - $::m5_origin) / $::m5_pitch) + 0.5) * $::m5_pitch}]
  return [expr {round(($x + $middle - $pin) * 1000) / 1000.0}]
}
set soft_blockages {}
foreach port {0 1} {
  set srams [lsort -dictionary [names_of \
    [get_cells -filter "ref_name == $top_sram_master" *u_port${port}*]]]
  if {[llength $srams] != 4} {
    error "floorplan: expected 4 memories in u_port$port, found [llength $srams]"
  }
  set x [expr {(4 * $port + 2) * $slot - $cluster_width / 2}]
  set channel_start ""
  foreach sram $srams orient $top_sram_orients gap $gaps {
    set x [pin_clear_x $x $orient]
    place_macro -macro_name $sram -location "$x $sram_y" -orientation $orient -exact
    if {$channel_start ne ""} {
      lappend soft_blockages [list $channel_start $sram_y $x [expr {$sram_y + $sram_height}]]
    }
    set x [expr {$x + $sram_width}]
    set channel_start [expr {$gap == $top_logic_channel ? $x : ""}]
    set x [expr {$x + $gap}]
  }
}

# Keep global placement out of the strip east of lane 7 as well
# It is half a channel wide, and every wire of a cell placed in it leaves
# through its north end. MAC output buffers placed there overflowed that
# mouth (run L13).
set strip_west [expr {7 * $slot + $lane_offset + $lane_width + $top_halo}]
lappend soft_blockages [list $strip_west $top_core_margin_y \
  [expr {$die_width - $top_core_margin_x}] $lane_top]

# Keep global placement out of the channels between memories
# It would pack them with logic, and the routes would overflow at their
# mouths. Repair and legalization may still put buffers there.
foreach region $soft_blockages {
  create_blockage -region $region -soft
}

# Cut rows around the blocks and insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $top_halo -halo_width_y $top_halo

# Swap the flops for scan flops
# The swap makes new instances, so it comes before any flop is placed.
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Place one cell in the row at y, at x or the first free site east of it
proc place_in_row {name x y} {
  set row ""
  foreach candidate [$::block getRows] {
    set box [$candidate getBBox]
    if {abs([to_um [$box yMin]] - $y) < 0.01 && [to_um [$box xMin]] <= $x && [to_um [$box xMax]] > $x} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "floorplan: no row at $x $y for $name"
  }
  set width [to_um [[[$::block findInst $name] getMaster] getWidth]]
  set x [snap $x 0.054]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$::block getInsts] {
      set box [$inst getBBox]
      if {![$inst isPlaced] || abs([to_um [$box yMin]] - $y) > 0.01} {
        continue
      }
      if {$x < [to_um [$box xMax]] - 0.001 && [to_um [$box xMin]] < $x + $width - 0.001} {
        set x [expr {ceil([to_um [$box xMax]] / 0.054 - 0.001) * 0.054}]
        set moved 1
      }
    }
  }
  place_inst -name $name -location "$x $y" -orientation [$row getOrient] -status FIRM
}

# Place the regional clock gates beside the core clock pin
# Each gate's own enable register stands in the row under it, in LVT. A
# register that feeds several gates, such as the reset synchronizer, is left
# to the placer.
set gate_y [expr {$die_height - $top_gate_rows_down * 0.27}]
set gate_x [expr {$die_width / 2 - [llength $top_gate_order] / 2 * $top_gate_pitch}]
set gate_cells {}
foreach gate $top_gate_order {
  set cells [get_cells -filter "ref_name =~ ICG*" ${gate}*]
  if {[llength $cells] != 1} {
    error "floorplan: expected one clock gate cell in $gate, found [llength $cells]"
  }
  lappend gate_cells [get_full_name $cells]
  place_in_row [get_full_name $cells] $gate_x $gate_y
  set gate_x [expr {$gate_x + $top_gate_pitch}]
}
set owners [dict create]
foreach gate $gate_cells {
  foreach cell [get_fanin -to [get_pins $gate/ENA] -startpoints_only -only_cells] {
    if {[get_full_name $cell] ne "" && [get_property $cell is_sequential]} {
      dict lappend owners [get_full_name $cell] $gate
    }
  }
}
dict for {register gates} $owners {
  if {[llength $gates] != 1} {
    continue
  }
  set inst [$block findInst $register]
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_L lvt_name
  $inst swapMaster [[ord::get_db] findMaster $lvt_name]
  set box [[$block findInst $gates] getBBox]
  place_in_row $register [to_um [$box xMin]] [expr {$gate_y - 0.27}]
  puts "floorplan: enable register $register under $gates"
}

# Guide the port pipelines east
# Registers with the gates in front of their data inputs
# Logic in front of a guided register would otherwise pile up on the guide's
# edge, which left its column of gcells overflowing (run R1).
proc with_input_logic {cells} {
  set inputs [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  set logic [get_fanin -to $inputs -levels 3 -only_cells -trace_arcs all]
  set kept [dict create]
  foreach cell $cells {
    dict set kept [get_full_name $cell] $cell
  }
  foreach cell $logic {
    if {![get_property $cell is_sequential]} {
      dict set kept [get_full_name $cell] $cell
    }
  }
  return [dict values $kept]
}

proc guide {name cells box} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$::block findInst [get_full_name $cell]]
  }
  puts [format "floorplan: %d cells kept in %s, %.1f to %.1f um across" [llength $cells] $name $x0 $x1]
}

set guide_bottom [expr {$lane_top + $top_halo}]
set guide_top [expr {$die_height - $top_core_margin_y}]
set east [expr {$die_width - $top_core_margin_x}]
set outputs {}
foreach port {0 1} {
  set patterns {}
  foreach pattern $top_transit_registers {
    lappend patterns *u_port${port}?$pattern
  }
  set cells [get_cells -filter "is_sequential == 1" $patterns]
  if {[llength $cells] == 0} {
    error "floorplan: no transit registers in u_port$port"
  }
  set middle [expr {((4 * $port + 2) * $slot + $east) / 2}]
  guide transit$port [with_input_logic $cells] [list [expr {$middle - $top_guide_width / 2}] $guide_bottom \
    [expr {$middle + $top_guide_width / 2}] $guide_top]
  foreach pattern $top_output_registers {
    lappend outputs *u_port${port}?$pattern
  }
}
set cells [get_cells -filter "is_sequential == 1" $outputs]
if {[llength $cells] == 0} {
  error "floorplan: no MAC output registers"
}
guide mac_outputs [with_input_logic $cells] [list [expr {$east - $top_guide_width}] $guide_bottom $east $guide_top]

# Put each lane's receive pins under the partition's own pins
foreach lane $lanes {
  foreach iterm [[$block findInst $lane] getITerms] {
    set port [port_of $iterm]
    if {$port eq "" || ![string match rx_* [[$iterm getMTerm] getName]]} {
      continue
    }
    place_pin -pin_name [$port getName] -layer [pin_layer $iterm] \
      -location "[lindex [pin_centre $iterm] 0] 0" -force_to_die_boundary
  }
}

# Put each lane's scan pins above the partition's own
foreach lane $lanes {
  foreach iterm [[$block findInst $lane] getITerms] {
    set port [port_of $iterm]
    set name [[$iterm getMTerm] getName]
    if {$port eq "" || !([string match scan_in* $name] || [string match scan_out* $name])} {
      continue
    }
    place_pin -pin_name [$port getName] -layer [pin_layer $iterm] \
      -location "[lindex [pin_centre $iterm] 0] $die_height" -force_to_die_boundary
  }
}

# Put the ring inputs level with lane 0's ring pins
foreach iterm [[$block findInst [lindex $lanes 0]] getITerms] {
  set port [port_of $iterm]
  if {$port eq "" || ![string match ring_in_* [[$iterm getMTerm] getName]]} {
    continue
  }
  place_pin -pin_name [$port getName] -layer [pin_layer $iterm] \
    -location "0 [lindex [pin_centre $iterm] 1]" -force_to_die_boundary
}

# Put the core clock at the middle of the north edge
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer $top_pin_layer_vertical -location "$middle $die_height" \
  -force_to_die_boundary

# Constrain the other pins by edge
set half [expr {$top_north_middle_span / 2}]
set_io_pin_constraint -region top:[expr {$middle - $half}]-[expr {$middle + $half}] \
  -pin_names [names_of [get_ports [concat $top_north_middle_pins [top_own_scan_ports]]]]
set half [expr {$top_north_port_span / 2}]
foreach port {0 1} {
  set centre [expr {(4 * $port + 2) * $slot}]
  set_io_pin_constraint -region top:[expr {$centre - $half}]-[expr {$centre + $half}] \
    -pin_names [names_of [get_ports "cw${port}_* cb${port}_*"]]
}
set band_pins [expr {$lane_top + $top_halo}]-[expr {$die_height - $top_halo}]

# Spread the east pins over the whole edge
# The MAC and ring outputs are 583 pins. Held to the band, their wires
# overflowed where the band meets the strip east of lane 7 (run R3).
set east_pins $top_halo-[expr {$die_height - $top_halo}]
set_io_pin_constraint -region right:$east_pins -pin_names [names_of [get_ports $top_east_pins]]
set_io_pin_constraint -region left:$band_pins -pin_names [names_of [get_ports $top_west_pins]]
place_pins -hor_layers $top_pin_layers_horizontal -ver_layers $top_pin_layer_vertical \
  -corner_avoidance $top_halo

# Report the plan
# Utilization counts the top's own cells against the rows left beside the
# blocks.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [to_um [expr {[$box xMax] - [$box xMin]}]] \
    * [to_um [expr {[$box yMax] - [$box yMin]}]]}]
}
set plan [open $reports/floorplan.rpt w]
puts $plan [format "partition_um %.3f %.3f" $lane_width $lane_height]
puts $plan [format "slot_um %.3f" $slot]
puts $plan [format "channel_um %.3f" [expr {$slot - $lane_width}]]
puts $plan [format "band_um %.3f" [expr {$die_height - $lane_top}]]
puts $plan [format "die_um %.3f %.3f" $die_width $die_height]
puts $plan [format "cell_area_um2 %.1f" $cell_area]
puts $plan [format "row_area_um2 %.1f" $row_area]
puts $plan [format "utilization %.3f" [expr {$cell_area / $row_area}]]
close $plan
puts [format "floorplan: top cells %.0f um2 in %.0f um2 of rows, utilization %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# Save the floorplan
write_db $::env(BUILD_DIR)/2_floorplan.odb
write_def $::env(BUILD_DIR)/2_floorplan.def
puts "floorplan: wrote $::env(BUILD_DIR)/2_floorplan.odb"
