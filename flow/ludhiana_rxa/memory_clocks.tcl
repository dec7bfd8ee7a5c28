# Memory clocks on the routed layout
#
# The clock tree stage hangs each memory's clock buffers high up its port's
# register tree, so that the write data meets the memory's 50 ps of hold.
# One step too high clocked two of port 0's memories 106 ps ahead of the
# top's registers, and block-wide core_clk skew read 141 ps against 120
# (run L6), since the partitions' latest registers stand about 36 ps after
# the top's mean. On the routed and extracted layout, a memory that stands
# more than the lead limit ahead of the mean at SS gets delay buffers in
# front of its clock pins, behind its own clock buffers, until it is within
# the limit; a strong buffer drives each pin, for its slew. No tree net
# changes: the cells go in next to the memory, and only their nets and
# those of cells that legalising moves are routed again. Moved at the clock
# tree stage instead, the same memories changed the global routes' clock
# estimates and the top's hold cells rose from 817 to 1,791; moved one
# tree net down on the routed layout, the rerouted leg changed which
# register stands at the mean, one 10 ps later at FF, and the scan outputs
# missed hold. The hold ECO after this stage repairs what hold the delay
# gives back.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set lead_limit 80.0

# Read the routed layout and its extracted wires at both corners
set corner_libs [dict create \
  SS [concat $::env(LIBS_SS) $::env(SRAM_LIB) $::env(LANE_LIB_SS)] \
  FF [concat $::env(LIBS_FF) $::env(SRAM_LIB) $::env(LANE_LIB_FF)]]
define_corners SS FF
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC) $corner_libs
read_spef $build/6_route.spef
top_read_constraints
set_dont_use $::env(DONT_USE)
top_set_wire_values
set_routing_layers -signal $top_signal_layers -clock M6-M7
set block [ord::get_db_block]

# Mid arrival of the rising core_clk edge at a pin at SS, in ps
proc mid_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene SS -digits 3 $pin
  }
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "memory_clocks: no core_clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean over the top's own rising-edge core_clk registers
# Memories, partitions and clock gates are left out, as in sign-off's mean.
proc top_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set total [expr {$total + [mid_arrival [get_full_name $pin]]}]
    incr count
  }
  if {$count == 0} {
    error "memory_clocks: no core_clk registers at the top"
  }
  return [expr {$total / $count}]
}

# Lead of a memory's clock pins over the mean, in ps
proc memory_lead {memory mean} {
  set lead -1e6
  foreach pin {wclk rclk} {
    set lead [expr {max($lead, $mean - [mid_arrival $memory/$pin])}]
  }
  return $lead
}

# Put one delay buffer in front of a memory clock pin
# The first call puts a strong buffer on the pin; each later one a delay
# buffer in front of that. The nets are released from dont_touch for the
# change and held again after it.
proc add_delay {memory pin} {
  set iterm [[$::block findInst $memory] findITerm $pin]
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[string match memory_clock_* [$driver getName]]} {
    set load [list [$driver getName]/A]
    set cell $::delay_cell
    set held [[[$driver findITerm A] getNet] isDoNotTouch]
    set held_net [[$driver findITerm A] getNet]
  } else {
    set load [list $memory/$pin]
    set cell $::pin_cell
    set held [$net isDoNotTouch]
    set held_net $net
  }
  $held_net setDoNotTouch 0
  set location [[$::block findInst $memory] getLocation]
  lassign [centre_of $iterm] x y
  set buffer [insert_buffer -load_pins $load -buffer_cell $cell -location [list $x $y] \
    -buffer_name memory_clock_ -net_name memory_clock_]
  $held_net setDoNotTouch $held
  return [get_full_name $buffer]
}

proc centre_of {iterm} {
  set dbu [expr {double([$::block getDbUnitsPerMicron])}]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Delay the memories that lead by more than the limit
set pin_cell BUFx4f_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_R
set max_delays 6
set mean [top_mean]
puts [format "memory_clocks: top's core_clk mean at SS %.1f ps" $mean]
set memories [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {get_full_name $inst}]]
if {[llength $memories] != 8} {
  error "memory_clocks: [llength $memories] memories, not 8"
}
set moves {}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
foreach memory $memories {
  set start [memory_lead $memory $mean]
  set lead $start
  set added 0
  if {$lead > $lead_limit} {
    foreach pin {wclk rclk} {
      add_delay $memory $pin
      incr added
    }
    set lead [memory_lead $memory $mean]
  }
  while {$lead > $lead_limit && $added < 2 * $max_delays} {
    foreach pin {wclk rclk} {
      add_delay $memory $pin
      incr added
    }
    set lead [memory_lead $memory $mean]
  }
  set line [format "%s %.1f ps ahead of the mean at SS, %d buffers added, then %.1f ps" $memory $start $added $lead]
  lappend moves $line
  puts "memory_clocks: $line"
}
# Only the new cells move: every other placed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose cells are new or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}

# Route the changed nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "memory_clocks: [dict size $touched] nets to route again"
global_route -end_incremental
set drc_report $reports/memory_clocks_drc.rpt
set markers 0
if {[dict size $touched] > 0} {
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_top_layer \
    -droute_end_iter 64 -verbose 1
  set channel [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "memory_clocks: $markers markers after detailed routing"

# Fill the rows again
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement
global_connect

# Save the layout and its parasitics
write_db $build/6_clock.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_clock.spef
read_spef $build/6_clock.spef
top_read_constraints
set mean [top_mean]
set channel [open $reports/memory_clocks.rpt w]
puts $channel [format "top's core_clk mean at SS %.1f ps on the routed wires, lead limit %.1f ps" $mean $lead_limit]
foreach line $moves {
  puts $channel $line
}
foreach memory $memories {
  set line [format "%s %.1f ps ahead of the mean at SS once routed again" $memory [memory_lead $memory $mean]]
  puts $channel $line
  puts "memory_clocks: $line"
}
close $channel
puts "memory_clocks: wrote $build/6_clock.odb"
if {$markers > 0} {
  puts "memory_clocks: the layout has $markers router markers"
  exit 1
}
