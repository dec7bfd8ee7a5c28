# Lane layout picture

# Read the placement
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, straps and pins without taps
file delete -force $::env(IMAGE_FILE)
save_image -width 1600 \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)

# Check the picture
if {![file exists $::env(IMAGE_FILE)]} {
  puts "image: no picture was written"
  exit 1
}
puts "image: wrote $::env(IMAGE_FILE)"
