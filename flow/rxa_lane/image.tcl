# Lane layout picture

# Read the placement
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Mark the spare groups in yellow
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 1
  }
}

# Draw cells, straps and pins without taps
# The viewer draws nothing without an area, so the die is given with a
# margin for the pins.
file delete -force $::env(IMAGE_FILE)
save_image -width 1600 \
  -area [list -2 -2 [expr {[$die xMax] / $dbu + 2}] [expr {[$die yMax] / $dbu + 2}]] \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)

# Check the picture
# Stop with an error rather than exit, because the viewer ends an exit with
# status 0.
if {![file exists $::env(IMAGE_FILE)]} {
  error "image: no picture was written"
}
puts "image: wrote $::env(IMAGE_FILE)"
