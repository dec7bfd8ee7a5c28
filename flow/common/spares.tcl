# Spare cell groups

source [file join [file dirname [info script]] plan.tcl]
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_um {value} {
  return [expr {double($value) / $::spare_dbu}]
}

proc spare_dbu {value} {
  return [expr {round($value * $::spare_dbu)}]
}

# Split the group into its two rows
# Gates and ties stand in the lower row, the two flops in the row above.
set spare_lower {}
set spare_upper {}
foreach {name master tie} $plan_spare_kit {
  if {[string match SDF* $master]} {
    lappend spare_upper $name $master $tie
  } else {
    lappend spare_lower $name $master $tie
  }
}

proc spare_row_width {cells} {
  set width 0
  foreach {name master tie} $cells {
    incr width [[$::spare_db findMaster $master] getWidth]
  }
  return $width
}

set spare_lower_width [spare_row_width $spare_lower]
set spare_upper_width [spare_row_width $spare_upper]
set spare_width [expr {max($spare_lower_width, $spare_upper_width)}]

# Collect the rows by height
set spare_rows [dict create]
set spare_site 0
set spare_row_height 0
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set spare_site [[$row getSite] getWidth]
  set spare_row_height [expr {[$box yMax] - [$box yMin]}]
}
set spare_row_base [tcl::mathfunc::min {*}[dict keys $spare_rows]]

# Collect what a group may not cover
# Fixed and firm cells (taps, blocks, clock gates) and every blockage, soft
# ones included, because those keep the channels between memories free.
set spare_taken [dict create]
proc spare_block_box {x0 y0 x1 y1} {
  set first [expr {int(floor(double($y0 - $::spare_row_base) / $::spare_row_height))}]
  set last [expr {int(ceil(double($y1 - $::spare_row_base) / $::spare_row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::spare_taken [expr {$::spare_row_base + $index * $::spare_row_height}] [list $x0 $x1]
  }
}
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Whether a row at y holds x0 to x1 free
proc spare_free {y x0 x1} {
  if {![dict exists $::spare_rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::spare_rows $y] {
    if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside || ![dict exists $::spare_taken $y]} {
    return $inside
  }
  foreach taken [dict get $::spare_taken $y] {
    if {[lindex $taken 0] < $x1 && $x0 < [lindex $taken 1]} {
      return 0
    }
  }
  return 1
}

# Nearest free spot for a group inside a box, or none
# The spot is the group's lower left corner. Rows are tried by their distance
# from the target, and in each row the sites outward from it.
proc spare_spot {x y box} {
  lassign $box left bottom right top
  set x [expr {$x - $::spare_width / 2}]
  set y [expr {$y - $::spare_row_height}]
  set best {}
  set best_cost 0
  set order {}
  foreach row [lsort -integer [dict keys $::spare_rows]] {
    lappend order [list [expr {abs($row - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry distance row
    if {$best ne {} && $distance >= $best_cost} {
      break
    }
    if {$row < $bottom || $row + 2 * $::spare_row_height > $top} {
      continue
    }
    set origin [lindex [dict get $::spare_rows $row] 0 0]
    set start [expr {$origin + round(double($x - $origin) / $::spare_site) * $::spare_site}]
    set steps [expr {($right - $left) / $::spare_site + 1}]
    for {set step 0} {$step <= $steps} {incr step} {
      set found {}
      foreach sign {1 -1} {
        set spot [expr {$start + $sign * $step * $::spare_site}]
        if {$spot < $left || $spot + $::spare_width > $right} {
          continue
        }
        if {[spare_free $row $spot [expr {$spot + $::spare_lower_width}]]
            && [spare_free [expr {$row + $::spare_row_height}] $spot [expr {$spot + $::spare_upper_width}]]} {
          set found $spot
          break
        }
      }
      if {$found ne {}} {
        set cost [expr {$distance + abs($found - $x)}]
        if {$best eq {} || $cost < $best_cost} {
          set best [list $found $row]
          set best_cost $cost
        }
        break
      }
    }
  }
  return $best
}

# Find the flops that lend a spare flop its clock and scan enable
set spare_sources {}
foreach inst [$spare_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [$clock getName] ni $spare_clock_nets} {
    continue
  }
  set box [$inst getBBox]
  lappend spare_sources [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $clock [[$inst findITerm SE] getNet]]
}
if {[llength $spare_sources] == 0} {
  error "spares: no scan flop is clocked from $spare_clock_nets"
}

proc spare_source {x y} {
  set best {}
  foreach source $::spare_sources {
    set distance [expr {abs([lindex $source 0] - $x) + abs([lindex $source 1] - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $source
      set best_distance $distance
    }
  }
  return [lrange $best 2 3]
}

# Place one row of a group and tie its inputs
proc spare_place_row {group cells x y ties clock enable} {
  set orient [lindex [dict get $::spare_rows $y] 0 2]
  foreach {name master tie} $cells {
    set cell [$::spare_db findMaster $master]
    set inst [odb::dbInst_create $::spare_block $cell spare_${group}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$cell getWidth]
    if {[string match TIEHI* $master]} {
      [$inst findITerm H] connect [dict get $ties high]
    } elseif {[string match TIELO* $master]} {
      [$inst findITerm L] connect [dict get $ties low]
    } elseif {[string match SDF* $master]} {
      [$inst findITerm D] connect [dict get $ties $tie]
      [$inst findITerm SE] connect $enable
      [$inst findITerm CLK] connect $clock
      continue
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $tie]
        }
      }
    }
    # Keep repair off the gates and ties. The flops stay free, because the
    # tree builder must reconnect their clock pins.
    $inst setDoNotTouch 1
  }
}

# Place the groups evenly over the area, one in each box of the grid
lassign $spare_grid spare_columns spare_row_count
lassign [lmap value $spare_area {spare_dbu $value}] spare_left spare_bottom spare_right spare_top
set spare_box_width [expr {($spare_right - $spare_left) / $spare_columns}]
set spare_box_height [expr {($spare_top - $spare_bottom) / $spare_row_count}]
set spare_report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $spare_report [format "%-5s %9s %9s  %s" group x_um y_um "clock of the flops"]
set spare_group 0
for {set row 0} {$row < $spare_row_count} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set box [list [expr {$spare_left + $column * $spare_box_width}] [expr {$spare_bottom + $row * $spare_box_height}] \
      [expr {$spare_left + ($column + 1) * $spare_box_width}] [expr {$spare_bottom + ($row + 1) * $spare_box_height}]]
    set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set spot [spare_spot $centre_x $centre_y $box]
    if {$spot eq {}} {
      error [format "spares: no room for group %d near %.1f %.1f um" $spare_group \
        [spare_um $centre_x] [spare_um $centre_y]]
    }
    lassign $spot x y

    # Make the group's tie nets
    set ties [dict create]
    foreach level {high low} {
      dict set ties $level [odb::dbNet_create $spare_block spare_${spare_group}_$level]
    }

    # Place and connect the cells
    lassign [spare_source [expr {$x + $spare_width / 2}] [expr {$y + $spare_row_height}]] clock enable
    spare_place_row $spare_group $spare_lower $x $y $ties $clock $enable
    spare_place_row $spare_group $spare_upper $x [expr {$y + $spare_row_height}] $ties $clock $enable
    dict for {level net} $ties {
      $net setDoNotTouch 1
    }
    spare_block_box $x $y [expr {$x + $spare_lower_width}] [expr {$y + $spare_row_height}]
    spare_block_box $x [expr {$y + $spare_row_height}] [expr {$x + $spare_upper_width}] \
      [expr {$y + 2 * $spare_row_height}]

    set line [format "%-5d %9.3f %9.3f  %s" $spare_group [spare_um $x] [spare_um $y] [$clock getName]]
    puts $spare_report $line
    puts "spares: group $line"
    incr spare_group
  }
}

# Report the share of cells and area
set spare_count 0
set spare_cell_area 0.0
set all_cells 0
set all_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  incr all_cells
  set all_area [expr {$all_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_cell_area [expr {$spare_cell_area + $area}]
  }
}
set line [format "%d groups, %d of %d cells (%.2f%%), %.1f of %.1f um2 of cell area" $spare_group \
  $spare_count $all_cells [expr {100.0 * $spare_count / $all_cells}] $spare_cell_area $all_area]
puts $spare_report "\n$line"
close $spare_report
puts "spares: $line"
