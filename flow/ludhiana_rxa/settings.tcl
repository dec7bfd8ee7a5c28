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
set top_input_registers {input_data* input_marker* input_valid*}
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

# Spare groups
# Two rows of groups run the length of the north band, over the port logic,
# the transit path and the ring nodes. The band starts at the partitions'
# halo and ends at the top of the core. It stops short of the MAC output
# registers at the east edge, whose rows are the fullest of the band and
# whose buses turn down past lane 7 to their pins.
set top_spare_grid {12 2}

proc top_spare_area {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set bottom [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxa_lane"} {
      set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
    }
  }
  return [list [expr {[$core xMin] / $dbu}] [expr {$bottom / $dbu + $::top_halo}] \
    [expr {[$core xMax] / $dbu - 2 * $::top_guide_width}] [expr {[$core yMax] / $dbu}]]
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

# Time output hold against the reference register's early arrival
# A port budget counts from a reference register's clock arrival. Sign-off
# times an output's hold check against about that register's early arrival,
# and this timer against its late one, which read 21 to 26 ps of hold misses
# at the scan outputs where sign-off read 4.8 (run C1). Each output's minimum
# delay is raised by half its reference register's spread between late and
# early arrival at the mode's FF scene. On run R3's layout the flow then
# stood 5 ps on the safe side of sign-off, whose long trunk legs come out a
# few ps slower.
proc top_match_output_hold {mode scene} {
  set_mode $mode
  set written [file join $::env(BUILD_DIR) constraints_$mode.sdc]
  write_sdc $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel
  set spreads [dict create]
  set count 0
  foreach line $lines {
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -min -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
            $line -> value clock pin port]} {
      continue
    }
    if {![dict exists $spreads $pin]} {
      with_output_to_variable text {
        report_arrival -scene $scene -digits 3 [get_pins $pin]
      }
      if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "top_match_output_hold: no $clock arrival at $pin in $scene"
      }
      dict set spreads $pin [expr {($late - $early) / 2.0}]
    }
    set_output_delay [expr {$value + [dict get $spreads $pin]}] -clock [get_clocks $clock] -min \
      -reference_pin [get_pins $pin] [get_ports $port]
    incr count
  }
  dict for {pin spread} $spreads {
    puts [format "timing: %s outputs hold from %s, %.1f ps before its late arrival at %s" \
      $mode $pin $spread $scene]
  }
  puts "timing: $count output hold budgets moved in $mode"
  set_mode func
}

# Repair hold with the kit's hold cells
# The don't-use list bars the HB delay cells with every other xp cell, which
# left hold repair only chains of BUFx2 and BUFx4. They are freed for hold
# repair alone, in RVT, which gives the most delay for a cell. The place and
# route tool's own options for hold repair come in HOLD_REPAIR_OPTIONS.
set top_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc top_repair_hold {margin} {
  set options {}
  if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
    set options $::env(HOLD_REPAIR_OPTIONS)
  }
  set cells [get_lib_cells $::top_hold_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40 {*}$options
  set_dont_use $cells
}

# Read both modes' constraints
proc top_read_constraints {} {
  read_sdc -mode func $::env(SDC)
  set_propagated_clock [all_clocks]
  set_mode shift
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
  top_match_output_hold func FF
  top_match_output_hold shift shift_FF
}

# Worst slack at a port in one scene, in ps
proc top_port_slack {port side scene} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $side -scenes $scene -to [get_ports $port]] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

# Delay the receive chains' scan outputs in SLVT
# A receive chain leaves its partition about 115 ps after the edge at FF,
# yet in shift it must hold past the mean scan clock arrival of the core
# registers, about 220 ps, while in func it keeps only half an rx_clk cycle
# outside. On that path an RVT buffer is 2.6 times slower at SS late than
# at FF early, and an SLVT one about 2.2 times, so the path's buffers become
# their SLVT twins and SLVT buffers go in until hold is met. Hold cells there
# are slower still at SS, and become SLVT buffers too.
proc top_scan_output_hold {margin} {
  set block [ord::get_db_block]
  set pad_master BUFx2_ASAP7_75t_SL
  for {set lane 0} {$lane < 8} {incr lane} {
    set port "scan_out\[[expr {6 * $lane + 4}]\]"
    set net [[$block findBTerm $port] getNet]
    set first ""
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^HB[1-4]xp67_ASAP7_75t_} $master]} {
        replace_cell [$inst getName] $pad_master
      } elseif {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> cell flavour]} {
        break
      } elseif {$flavour ne "SL"} {
        replace_cell [$inst getName] ${cell}_ASAP7_75t_SL
      }
      set first $inst
      set net [[$inst findITerm A] getNet]
    }
    if {$first eq ""} {
      error "top_scan_output_hold: no buffer drives $port"
    }
    set added 0
    while {$added < 16} {
      set hold [expr {min([top_port_slack $port min FF], [top_port_slack $port min shift_FF])}]
      set setup [expr {min([top_port_slack $port max SS], [top_port_slack $port max shift_SS])}]
      if {$hold >= $margin || $setup < $margin + 25.0} {
        break
      }
      set dbu [expr {double([$block getDbUnitsPerMicron])}]
      set box [[$first findITerm A] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
      set first [$block findInst [get_full_name [insert_buffer -load_pins [list [$first getName]/A] \
        -buffer_cell $pad_master -location $location -buffer_name scan_hold_ -net_name scan_hold_]]]
      incr added
    }
    puts [format "timing: %s hold %.1f ps, setup %.1f ps, %d SLVT buffers added" $port \
      [expr {min([top_port_slack $port min FF], [top_port_slack $port min shift_FF])}] \
      [expr {min([top_port_slack $port max SS], [top_port_slack $port max shift_SS])}] $added]
  }
}

# Trim the receive chains' scan outputs in smaller steps
# One more SLVT buffer adds about 8 ps of hold at FF and takes about 20 ps
# of setup at SS, more than these ports have left after the routing stage.
# Flat timing reads their hold about 5 ps worse than the top's own timing
# (run L1), so the path's SLVT buffers go back to LVT one at a time, from
# the port inward, until hold reaches the margin or setup would fall under
# its floor.
proc top_scan_output_trim {margin setup_floor} {
  set block [ord::get_db_block]
  for {set lane 0} {$lane < 8} {incr lane} {
    set port "scan_out\[[expr {6 * $lane + 4}]\]"
    set net [[$block findBTerm $port] getNet]
    set swapped 0
    while {1} {
      set hold [expr {min([top_port_slack $port min FF], [top_port_slack $port min shift_FF])}]
      if {$hold >= $margin} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> cell]} {
        set net [[$inst findITerm A] getNet]
        if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
          break
        }
        continue
      }
      replace_cell [$inst getName] ${cell}_ASAP7_75t_L
      set setup [expr {min([top_port_slack $port max SS], [top_port_slack $port max shift_SS])}]
      if {$setup < $setup_floor} {
        replace_cell [$inst getName] ${cell}_ASAP7_75t_SL
        break
      }
      incr swapped
      set net [[$inst findITerm A] getNet]
    }
    puts [format "timing: %s hold %.1f ps, setup %.1f ps, %d buffers back to LVT" $port \
      [expr {min([top_port_slack $port min FF], [top_port_slack $port min shift_FF])}] \
      [expr {min([top_port_slack $port max SS], [top_port_slack $port max shift_SS])}] $swapped]
  }
}
