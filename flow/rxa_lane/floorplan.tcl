# Lane floorplan

source flow/common/plan.tcl
source flow/rxa_lane/settings.tcl
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design rxa_lane
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary -unique $names]
}

# Measure the cell area
# Flops that become scan flops after the floorplan count at their scan size.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> size flavour]
      && ![string match *reset_sync* [$inst getName]]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Take the fixed outline
set slot [expr {$lane_die_width + $plan_channel}]
set die_width $lane_die_width
set die_height $lane_die_height
set core [list $lane_margin_x $lane_margin_y \
  [expr {$die_width - $lane_margin_x}] [expr {$die_height - $lane_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $lane_site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers

# Report the plan
set core_area [expr {($die_width - 2 * $lane_margin_x) * ($die_height - 2 * $lane_margin_y)}]
set plan [open $reports/floorplan.rpt w]
puts $plan [format "cell_area_um2 %.1f" $cell_area]
puts $plan [format "slot_um %.3f" $slot]
puts $plan [format "die_um %.3f %.3f" $die_width $die_height]
puts $plan [format "core_um %.3f %.3f %.3f %.3f" {*}$core]
puts $plan [format "utilization %.3f" [expr {$cell_area / $core_area}]]
close $plan
puts [format "floorplan: slot %.2f um, die %.3f x %.3f um, utilization %.1f%%" \
  $slot $die_width $die_height [expr {100.0 * $cell_area / $core_area}]]

# Place the clock pins
# The core clock drops from the trunk in the north band to the middle of the
# north edge, and rx_clk rises from its SerDes pin under the middle of the
# south edge.
place_pin -pin_name core_clk -layer $lane_pin_layer_vertical \
  -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
place_pin -pin_name rx_clk -layer $lane_pin_layer_vertical \
  -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Place the ring pins
# Each ring_out pin sits at the height of its ring_in pin, so that the ring
# crosses each channel straight to the next lane. The two layers alternate to
# halve the pin density on each.
set ring_inputs [port_names $lane_west_pins]
set ring_pitch 0.192
set ring_bottom [expr {$die_height / 2 - [llength $ring_inputs] * $ring_pitch / 2}]
set index 0
foreach input $ring_inputs {
  set output [string map {ring_in_ ring_out_} $input]
  set layer [lindex $lane_pin_layers_horizontal [expr {$index % 2}]]
  set height [expr {$ring_bottom + $index * $ring_pitch}]
  place_pin -pin_name $input -layer $layer -location [list 0 $height] -force_to_die_boundary
  place_pin -pin_name $output -layer $layer -location [list $die_width $height] -force_to_die_boundary
  incr index
}

# Place the other pins by edge
# The remaining pins are free to move along their edge for the shortest
# wires.
set south [lsearch -all -inline -not -exact [port_names $lane_south_pins] rx_clk]
set north [lsearch -all -inline -not -exact [port_names $lane_north_pins] core_clk]
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $lane_pin_layers_horizontal -ver_layers $lane_pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Swap the flops for scan flops
source flow/common/scan_swap.tcl

# Save the floorplan
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
puts "floorplan: wrote $build/2_floorplan.odb"
