# Top layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the placed layout
top_read_lefs
read_def $::env(IMAGE_DEF)

# Draw cells and blocks without supply straps and pin shapes
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {{Shape Types/Pins} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
