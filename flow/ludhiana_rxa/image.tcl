# Top layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the placed layout
top_read_lefs
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Mark the spare groups in red
# A group is about 4 um wide, a dozen pixels at the usual width, so each
# also gets its number above it.
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tiehi$} [$inst getName] -> group]} {
    set box [$inst getBBox]
    add_label -position [list [expr {[$box xMin] / $dbu}] [expr {[$box yMax] / $dbu + 1.0}]] \
      -anchor "bottom center" -color red -size 9 "spare $group"
  }
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 4
  }
}

# Draw cells and blocks without supply straps and pin shapes
# The viewer draws nothing without an area, so the die is given.
save_image -width $::env(IMAGE_WIDTH) \
  -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
  -display_option {{Shape Types/Pins} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
