# ECO routing test case

source [file join [file dirname [info script]] .. .. flow ludhiana_rxa settings.tcl]
set case $::env(CASE_DIR)
file mkdir $case

# Read the routed top and the libraries that insert_buffer needs
foreach lib [concat $::env(LIBS_SS) $::env(SRAM_LIB) $::env(LANE_LIB)] {
  read_liberty $lib
}
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $top_signal_layers -clock M6-M7

# Note every net's pins and every cell's placement status
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set status_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
  dict set places_before [$inst getName] [$inst getLocation]
}

# Start the router's edit session for the plain route
set plain [expr {[info exists ::env(CASE_PLAIN_ROUTE)] && $::env(CASE_PLAIN_ROUTE)}]
remove_fillers
if {$plain} {
  global_route -start_incremental
}

# Choose signal nets of the two ports
# A net qualifies when a cell of u_port0 or u_port1 drives it, it has one to
# four loads, wires and no rule of its own, and no cell of the clock trunk
# sits on it. Every fifth one in name order is taken, to spread them out.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net isDoNotTouch]
      || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match u_port* [[$driver getInst] getName]]} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads < 1 || $loads > 4} {
    continue
  }
  set skip 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch] || [[[$iterm getInst] getMaster] getType] ne "CORE"} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend candidates [$net getName]
  }
}
set candidates [lsort $candidates]
puts "eco_case: [llength $candidates] port nets qualify for a buffer"
set buffered {}
for {set index 0} {$index < [llength $candidates] && [llength $buffered] < 150} {incr index 5} {
  lappend buffered [lindex $candidates $index]
}

# Insert a buffer after each chosen net's driver
set new_cells {}
foreach name $buffered {
  set net [$block findNet $name]
  set box [[$net getFirstOutput] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer [insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -location $location \
    -buffer_name eco_buffer_ -net_name eco_buffer_net_]
  lappend new_cells [get_full_name $buffer]
}
puts "eco_case: [llength $buffered] buffers inserted"

# Choose leaf nets of core_clk in the ports
# Each takes up to two new flops beside an existing flop of the leaf, whose
# output feeds the new flop's D and whose scan enable net feeds its SE.
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_port\d_(sram|east)_stage4_\d+$} [$net getName]]} {
    lappend leaves [$net getName]
  }
}
set leaves [lsort -dictionary $leaves]
puts "eco_case: [llength $leaves] core_clk leaf nets in the ports"

proc leaf_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
}

set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set flop_count 50
set previous_output ""
for {set index 0} {$index < $flop_count} {incr index} {
  set leaf [$block findNet [lindex $leaves [expr {$index % [llength $leaves]}]]]
  set flops [leaf_flops $leaf]
  set neighbour [lindex $flops [expr {($index / [llength $leaves]) * 7 % [llength $flops]}]]
  set data [[$neighbour findITerm QN] getNet]
  set enable [[$neighbour findITerm SE] getNet]
  if {$data eq "NULL" || $enable eq "NULL"} {
    error "eco_case: [$neighbour getName] has an open QN or SE"
  }

  # Create the flop on the neighbour's spot and join its pins
  set flop [odb::dbInst_create $block $flop_master eco_flop_$index]
  $flop setLocation {*}[$neighbour getLocation]
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $enable
  if {$previous_output eq ""} {
    [$flop findITerm SI] connect $data
  } else {
    set chain [odb::dbNet_create $block eco_scan_$index]
    [$previous_output findITerm QN] connect $chain
    [$flop findITerm SI] connect $chain
  }
  set previous_output $flop
  lappend new_cells [$flop getName]
}
puts "eco_case: $flop_count scan flops added on [expr {min($flop_count, [llength $leaves])}] leaf nets"

# Legalize the new cells alone
# Every other cell is LOCKED for the legalizer and gets its own status back
# afterwards.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $status_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
}
check_placement

# Check that no old cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco_case: $moved old cells moved"
}

# Fill the rows again and join the new cells to the supply
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement
global_connect
foreach name $new_cells {
  if {[[[$block findInst $name] findITerm VDD] getNet] eq "NULL"} {
    error "eco_case: $name has no supply"
  }
}

# Take the wires off every net whose pins changed
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  lappend changed $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $case/eco_nets.txt w]
puts $channel [join [lsort $changed] "\n"]
close $channel
puts "eco_case: [llength $new_cells] new cells, [llength $changed] nets whose pins changed"

# List the clock trunk, the regional gates' nets and the clock nets
set watched {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net getSigType] eq "CLOCK" || ($rule ne "NULL" && [$rule getName] eq "trunk")} {
    lappend watched [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_cg_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend watched [[$iterm getNet] getName]
      }
    }
  }
}
set channel [open $case/eco_watch.txt w]
puts $channel [join [lsort -unique $watched] "\n"]
close $channel

# Save the patched layout
write_def $case/eco_case.def
write_db $case/eco_case.odb
puts "eco_case: wrote $case/eco_case.def"

# Route the changed nets as the hold ECO stage does
if {$plain} {
  global_route -end_incremental
  detailed_route -output_drc $case/plain_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_top_layer \
    -droute_end_iter 64 -verbose 1
  set channel [open $case/plain_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  write_def $case/plain_route.def
  puts "eco_case: plain route left $markers markers, wrote $case/plain_route.def"
}
