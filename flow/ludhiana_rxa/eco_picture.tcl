# Picture of the changed top with the ECO's cells

source [file join [file dirname [info script]] settings.tcl]

# Read the routed layout
top_read_lefs
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the ECO's cells
set channel [open $::env(ECO_CELLS)]
set eco_cells [dict create]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set eco_cells $name 1
  }
}
close $channel
# Stop with an error rather than exit, because the viewer ends an exit with
# status 0.
if {[dict size $eco_cells] == 0} {
  error "eco_picture: $::env(ECO_CELLS) names no cell"
}

# Highlight the ECO's cells, blocks and other standard cells
# The groups take the viewer's fixed colours: 1 yellow, 3 magenta, 4 red and
# 7 blue.
set found 0
set box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $eco_cells $name]} {
    gui::highlight_inst $name 4
    incr found
    set bbox [$inst getBBox]
    if {$box eq {}} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  } elseif {[$master getName] eq "rxa_lane"} {
    gui::highlight_inst $name 1
  } elseif {[$master getName] eq $top_sram_master} {
    gui::highlight_inst $name 3
  } elseif {[$master getType] eq "CORE"} {
    gui::highlight_inst $name 7
  }
}
if {$found != [dict size $eco_cells]} {
  error "eco_picture: [dict size $eco_cells] ECO cells listed, $found in the layout"
}
puts "eco_picture: $found ECO cells"

# Dim the wires
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" color "#3a3a3a"
  }
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Write the key under the die
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set key_x 4.0
foreach {colour text} {red "cells added by the SKEW ECO" yellow "rxa_lane partitions"
                        magenta "fakeregfile_128x64 SRAMs" "#7878ff" "standard cells of release 1.2"} {
  add_label -position [list $key_x -5.0] -anchor "left center" -color $colour -size 14 $text
  set key_x [expr {$key_x + $die_width / 4.0}]
}

# Draw the die, then the part of it that holds the ECO
file delete -force $::env(IMAGE_FILE) $::env(IMAGE_ZOOM_FILE)
save_image -area [list 0 -11 $die_width $die_height] -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
lassign $box x0 y0 x1 y1
set margin [expr {5.0 * $dbu}]
save_image -area [list [expr {($x0 - $margin) / double($dbu)}] [expr {max(0, $y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {min([$die yMax], $y1 + $margin) / double($dbu)}]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE_ZOOM_FILE)
if {![file exists $::env(IMAGE_FILE)] || ![file exists $::env(IMAGE_ZOOM_FILE)]} {
  error "eco_picture: no picture was written"
}
puts "eco_picture: wrote $::env(IMAGE_FILE) and $::env(IMAGE_ZOOM_FILE)"
