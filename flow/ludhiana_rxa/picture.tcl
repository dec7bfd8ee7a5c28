# Top trunk picture

source [file join [file dirname [info script]] settings.tcl]

# Read the routed layout
top_read_lefs
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the trunk
# Its cells and nets are named by the clock trunk stage: the root buffer
# trunk_root_*, then the stages and pads of each leg, such as
# port0_east_stage2_* and lane3_pad_*.
set trunk_pattern {^(trunk_[A-Za-z0-9_]+|[A-Za-z0-9]+(_[a-z]+)?_(stage[0-9]+|pad)_[0-9]*)$}
set trunk_nets [lsearch -all -inline -regexp [lmap net [$block getNets] {$net getName}] $trunk_pattern]
set trunk_cells [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] $trunk_pattern]
# Stop with an error rather than exit, because the viewer ends an exit with
# status 0.
if {![llength $trunk_nets] || ![llength $trunk_cells]} {
  error "picture: no trunk nets or cells in $::env(IMAGE_DEF)"
}
puts "picture: [llength $trunk_nets] trunk nets, [llength $trunk_cells] trunk cells"

# Widen the trunk's wires
# Each routed segment is copied, 1.2 um wider on each side, onto a special
# wire of a net of its own, because at about 0.5 um a pixel the wires
# themselves would be thinner than one pixel. The database is not written.
set bold [odb::dbNet_create $block picture_trunk]
set bold_wire [odb::dbSWire_create $bold ROUTED]
set margin [expr {round(1.2 * $dbu)}]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
set segments 0
foreach name $trunk_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia]} {
        continue
      }
      odb::dbSBox_create $bold_wire [$segment cget -layer] \
        [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] STRIPE
      incr segments
    }
  }
}
if {!$segments} {
  error "picture: the trunk nets have no routed wires"
}
puts "picture: $segments trunk segments widened"

# Highlight the trunk, blocks, spare groups and standard cells
# The groups take the viewer's fixed colours: 0 green, 1 yellow, 3 magenta,
# 4 red and 7 blue.
gui::highlight_net picture_trunk 4
foreach name $trunk_cells {
  gui::highlight_inst $name 4
}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rxa_lane"} {
    gui::highlight_inst [$inst getName] 1
  } elseif {[$master getName] eq $top_sram_master} {
    gui::highlight_inst [$inst getName] 3
    lappend memories $inst
  } elseif {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
  } elseif {[$master getType] eq "CORE" && [$inst getName] ni $trunk_cells} {
    gui::highlight_inst [$inst getName] 7
  }
}

# Dim the wires
# The supply mesh, pins and fill cells are left out.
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

# Label each port's memories
# They stand in two groups of four, port 0 west of port 1.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set groups [dict create]
foreach inst $memories {
  regexp {u_port([0-9]+)} [$inst getName] -> port
  dict lappend groups $port [$inst getBBox]
}
dict for {port boxes} $groups {
  set west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  add_label -position [list [expr {($west + $east) / 2.0 / $dbu}] [expr {$top / double($dbu) + 0.8}]] \
    -anchor "bottom center" -color magenta -size 11 "port $port SRAMs"
}

# Write the key under the die
set key_y -5.0
set key_x 4.0
foreach {colour text} {red "core_clk trunk, wires widened" yellow "rxa_lane partitions"
                        magenta "fakeregfile_128x64 SRAMs" green "spare groups" "#7878ff" "standard cells"} {
  add_label -position [list $key_x $key_y] -anchor "left center" -color $colour -size 14 $text
  set key_x [expr {$key_x + $die_width / 5.0}]
}

# Draw the die
file delete -force $::env(IMAGE_FILE)
save_image -area [list 0 -11 $die_width $die_height] -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "picture: no picture was written"
}
puts "picture: wrote $::env(IMAGE_FILE)"
