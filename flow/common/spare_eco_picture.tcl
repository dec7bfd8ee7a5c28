# Picture of an ECO's changed nets and spare cells

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the changed nets and the spares that carry the change
proc read_names {path} {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names [lindex $line 0]
    }
  }
  close $channel
  return $names
}
set nets [read_names $::env(ECO_NETS)]
set cells [read_names $::env(ECO_CELLS)]
# Stop with an error rather than exit, because the viewer ends an exit with
# status 0.
if {[llength $nets] == 0 || [llength $cells] == 0} {
  error "spare_eco_picture: no changed net or spare cell listed"
}

# Highlight the spares, their groups and the changed nets
# The groups take the viewer's fixed colours: 1 yellow, 2 cyan, 4 red and
# 7 blue.
set box {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_eco_picture: no cell $name"
  }
  gui::highlight_inst $name 4
  set bbox [$inst getBBox]
  if {$box eq {}} {
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
      [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && $name ni $cells} {
    gui::highlight_inst $name 7
  }
}
set routed 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare_eco_picture: no net $name"
  }
  if {[regexp {^spare_[0-9]+_(low|high)$} $name]} {
    continue
  }
  gui::highlight_net $name 1
  incr routed
  foreach iterm [$net getITerms] {
    set bbox [[$iterm getInst] getBBox]
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
      [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
  }
}
puts "spare_eco_picture: [llength $cells] spare cells, $routed changed nets"

# Dim the rest
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" color "#303030"
  }
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Draw the part of the die that holds the change
file delete -force $::env(IMAGE_FILE)
lassign $box x0 y0 x1 y1
set die [$block getDieArea]
set margin [expr {3.0 * $dbu}]
save_image -area [list [expr {max(0, $x0 - $margin) / double($dbu)}] [expr {max(0, $y0 - $margin) / double($dbu)}] \
  [expr {min([$die xMax], $x1 + $margin) / double($dbu)}] [expr {min([$die yMax], $y1 + $margin) / double($dbu)}]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "spare_eco_picture: no picture was written"
}
puts "spare_eco_picture: wrote $::env(IMAGE_FILE)"

# Draw the listed close-ups, each as FILE X0 Y0 X1 Y1 in um
if {[info exists ::env(IMAGE_ZOOMS)]} {
  foreach {file x0 y0 x1 y1} $::env(IMAGE_ZOOMS) {
    file delete -force $file
    save_image -area [list $x0 $y0 $x1 $y1] -width $::env(IMAGE_WIDTH) $file
    if {![file exists $file]} {
      error "spare_eco_picture: no picture was written to $file"
    }
    puts "spare_eco_picture: wrote $file"
  }
}
