# Top settings

source [file join [file dirname [info script]] .. common plan.tcl]

# Strip
# Partition origins snap to 1.728 um across (site, M5 and M7 pitches) and to
# 0.192 um up (M4 and M6 pitches), so that the abstract's pins stay on the
# top's tracks. The partitions stand 2.688 um above the south edge, which
# leaves four rows under them for the buffers of the receive pins. The core
# is inset from the die so that the straps end short of the edge and only
# the M9 mesh carries supply pins.
set top_site asap7sc7p5t
set top_core_margin_x 1.08
set top_core_margin_y 0.54
set top_x_grid 1.728
set top_y_grid 0.192
set top_lane_y 2.688
set top_halo 1.0

# Memories
# Each port's four memories stand in mirrored pairs around two logic
# channels, 3 um above the partitions.
set top_sram_master fakeregfile_128x64
set top_sram_orients {MY R0 MY R0}
set top_logic_channel 12.0
set top_back_gap 3.0
set top_sram_lift 4.5

# Regional clock gates
# One row under the core clock pin, lanes 0 to 3 and port 0 west of it.
set top_gate_order {u_cg_lane0 u_cg_lane1 u_cg_lane2 u_cg_lane3 u_cg_port0
                    u_cg_port1 u_cg_lane4 u_cg_lane5 u_cg_lane6 u_cg_lane7}
set top_gate_pitch 2.16
set top_gate_rows_down 3
set top_gate_reach 20.0

# Port pipelines
# Each port's transit registers stand halfway between its decoder pins and
# the east edge, and its MAC output registers at the east edge, so that the
# two legs of the path east are equal.
set top_transit_registers {transit_data* transit_valid*}
set top_output_registers {mac_data* mac_valid* mac_prim*}
set top_guide_width 24.0

# Pins
set top_pin_layer_vertical M5
set top_pin_layers_horizontal {M4 M6}
set top_north_middle_pins {core_rst_n scan_en}
set top_north_middle_span 48.0
set top_north_port_span 128.0
set top_east_pins {mac* ring_out_*}
set top_west_pins {ring_clk ring_rst_n}

# Scan chains by clock
# Lane k's chains pass through its own scan ports to chains 6k to 6k+5.
set top_scan_chains {core_clk {48 49 50 51 52 53 54} ring_clk {55}}

# Scan pins of the top's own chains
# They stand at the middle of the north edge with the scan enable. A lane's
# scan pins stand above the partition's own, because from the middle its
# core_clk chains missed the half-cycle port budget by up to 159 ps (run T1).
proc top_own_scan_ports {} {
  set names {}
  dict for {clock chains} $::top_scan_chains {
    foreach chain $chains {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  return $names
}

# Routing and supply
set top_signal_layers M2-M7
set top_clock_layers M4-M7
set top_top_layer M7
set top_supply_pin_layer M9

# Placement
# The band's rows must stay under 70% full, so that the trunk, hold buffers
# and the port buses still fit.
set top_density 0.62
set top_max_utilization 0.70

# Read the kit, the memories and the partition abstract
proc top_read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(LANE_LEF)] {
    read_lef $lef
  }
}

proc top_read_libraries {} {
  foreach lib [concat $::env(LIBS_SS) $::env(SRAM_LIB) $::env(LANE_LIB)] {
    read_liberty $lib
  }
}

# Set the wire values of the kit
# The kit gives M8 and M9 no resistance, which stops the drop analysis, so
# they take the extraction rules' values and M7's capacitance.
proc top_set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}
