# Top clock trunk

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the placement at both corners
# The partitions are timed by the routed views of each corner, and the
# memories by their one view.
set corner_libs [dict create \
  SS [concat $::env(LIBS_SS) $::env(SRAM_LIB) $::env(LANE_LIB_SS)] \
  FF [concat $::env(LIBS_FF) $::env(SRAM_LIB) $::env(LANE_LIB_FF)]]
define_corners SS FF
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
top_read_lefs
read_db $build/4_place.odb
read_sdc -mode func $::env(SDC)
set_dont_use $::env(DONT_USE)
top_set_wire_values
# Hold the trunk to M6 and M7
# The clock range binds only nets that reach no register or partition clock
# pin: the root, the legs, the pads and the upper tree. The drops into the
# partitions end on their clock pins, so they keep the signal layers and
# only their double width and spacing.
set trunk_layers M6-M7
set_routing_layers -signal $top_signal_layers -clock $trunk_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set lane_master [[ord::get_db] findMaster rxa_lane]
set slot [expr {ceil(([$lane_master getWidth] / double($dbu) + $plan_channel) / $top_x_grid) * $top_x_grid}]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Trunk figures
# The legs run in the rows between the memories and the gates. Every leg has
# the same number of stages, so that padding makes up only for wire.
set trunk_y [expr {$die_height - ($top_gate_rows_down + 4) * 0.27}]
set trunk_stages 4
set trunk_cell BUFx12f_ASAP7_75t_SL
set root_cell BUFx24_ASAP7_75t_SL
set pad_cell BUFx2_ASAP7_75t_R
set pad_limit 24
set match_tolerance 5.0
set clock_wires M6

# Drive the gates from one root buffer at the pin
# The root's net also carries the ungated branch, which gets a leg of its
# own below.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_x [to_um [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]]
set root [get_full_name [insert_buffer -net core_clk -buffer_cell $root_cell \
  -location [list $pin_x $trunk_y] -buffer_name trunk_root_ -net_name trunk_root_]]
set root_net [[[$block findInst $root] findITerm Y] getNet]

# Find the gates and their loads
set gates {}
foreach gate $top_gate_order {
  lappend gates $gate [$block findInst $gate.u_icg]
}
set free_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend free_pins $iterm
  }
}

# Build one leg as a chain of buffers
# The buffers go in from the far end back to the gate, each in front of the
# one after it, evenly spaced along the band. The first one stands at the
# gate, whose own drive is weak: with a quarter of the leg to drive, it got
# slew repairs of 200 ps on one leg after routing (run R2). The last one
# stands at the end of the leg, where the drop or the tree below it begins.
proc build_leg {name loads start_x end_x} {
  set pins [lmap iterm $loads {pin_name $iterm}]
  set buffers {}
  for {set stage $::trunk_stages} {$stage >= 1} {incr stage -1} {
    set x [expr {$start_x + ($end_x - $start_x) * ($stage - 1) / double($::trunk_stages - 1)}]
    set buffer [insert_buffer -load_pins $pins -load_pins_on_diff_nets -buffer_cell $::trunk_cell \
      -location [list $x $::trunk_y] -buffer_name ${name}_stage${stage}_ -net_name ${name}_stage${stage}_]
    set pins [list [get_full_name $buffer]/A]
    set buffers [linsert $buffers 0 [get_full_name $buffer]]
  }
  dict set ::legs $name buffers $buffers
  dict set ::legs $name pads {}
  dict set ::legs $name sinks $loads
  puts [format "cts: leg %s, %d stages from %.1f to %.1f um" $name $::trunk_stages $start_x $end_x]
}

proc inst_x {name} {
  set box [[$::block findInst $name] getBBox]
  return [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set legs [dict create]
set root_x [inst_x $root]

# Build the ungated leg
# It ends over the middle of the clock control's registers, beside the
# gates.
set free_x [tcl::mathop::+ {*}[lmap iterm $free_pins {lindex [centre $iterm] 0}]]
build_leg free $free_pins $root_x [expr {$free_x / [llength $free_pins]}]

# Build the lane legs
# Each ends above its partition's clock pin, from which the drop runs down.
set lane_trees [dict create SS $::env(LANE_CLOCK_TREE_SS) FF $::env(LANE_CLOCK_TREE_FF)]
foreach {gate inst} $gates {
  if {![regexp {^u_cg_lane([0-7])$} $gate -> lane]} {
    continue
  }
  set pin [[$block findInst u_lane$lane] findITerm core_clk]
  build_leg lane$lane [list $pin] [inst_x $gate.u_icg] [lindex [centre $pin] 0]
}

proc input_register {name port} {
  foreach pattern $::top_input_registers {
    if {[string match u_port$port.$pattern $name]} {
      return 1
    }
  }
  return 0
}

# Place the cb input registers by their pins
# Placement left about 30 of port 0's up to 200 um east of their pins, at
# the transcode logic, and that wire took the setup that their early clock
# below needs. Each register farther than the reach from the buffer at its
# pin moves beside that buffer, and the repeaters between them come out.
# The long wire then lies behind the register, on paths to which the early
# clock gives time.
set input_reach 40.0
set input_moved 0
set input_repeaters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_port([01])\.} $name -> port] || ![input_register $name $port]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    continue
  }
  set net [$data getNet]
  set chain {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set chain {}
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  set anchor [lindex $chain end]
  lassign [centre [$anchor findITerm Y]] anchor_x anchor_y
  lassign [centre $data] data_x data_y
  if {abs($anchor_x - $data_x) + abs($anchor_y - $data_y) <= $input_reach} {
    continue
  }
  lappend input_repeaters {*}[lmap buffer [lrange $chain 0 end-1] {$buffer getName}]
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  incr input_moved
}
if {[llength $input_repeaters] > 0} {
  remove_buffers $input_repeaters
}
puts "cts: $input_moved cb input registers moved to their pins, [llength $input_repeaters] repeaters removed"

# Build the port legs
# Each port has a leg to its memories and one to its registers at the east
# edge, and each register takes the nearer one. The cb input registers and
# the memories' write registers each get a tree of their own behind one tap
# buffer, which later moves onto the end of the memory leg, so that they
# are clocked early (below). The memories' clock pins come off the net for
# now and join the register tree once it is built.
set east_x [expr {$die_width - $top_core_margin_x - $top_guide_width / 2}]
set sram_pins {}
foreach port {0 1} {
  set net [[[$block findInst u_cg_port$port.u_icg] findITerm GCLK] getNet]
  set sram_x [expr {(4 * $port + 2) * $slot}]
  set near {}
  set far {}
  set inputs {}
  set bands {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend sram_pins $port $iterm
      $iterm disconnect
      continue
    }
    if {[input_register [[$iterm getInst] getName] $port]} {
      lappend inputs $iterm
      continue
    }
    if {[string match u_port$port.u_deskew.band_data* [[$iterm getInst] getName]]} {
      lappend bands $iterm
      continue
    }
    # Keep the transit registers on the memory leg with the transcode
    # registers that feed them. Both stand near the middle between the two
    # legs, and a pair split across them takes hold cells at FF.
    if {[string match u_port$port.transit_data* [[$iterm getInst] getName]]} {
      lappend near $iterm
      continue
    }
    set x [lindex [centre $iterm] 0]
    if {abs($x - $sram_x) <= abs($x - $east_x)} {
      lappend near $iterm
    } else {
      lappend far $iterm
    }
  }
  set gate_x [inst_x u_cg_port$port.u_icg]
  build_leg port${port}_sram $near $gate_x $sram_x
  build_leg port${port}_east $far $gate_x $east_x
  foreach {name sinks} [list input $inputs band $bands] {
    set tap_x [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {lindex [centre $iterm] 0}]] / [llength $sinks]}]
    set tap [insert_buffer -load_pins [lmap iterm $sinks {pin_name $iterm}] -buffer_cell $trunk_cell \
      -location [list $tap_x $trunk_y] -buffer_name port${port}_${name}_stage_ -net_name port${port}_${name}_stage_]
    dict set legs port${port}_$name [dict create buffers [list [get_full_name $tap]] pads {} sinks $sinks]
    puts [format "cts: leg port%d_%s, a tap at %.1f um for %d registers" $port $name $tap_x [llength $sinks]]
  }
}

# Legalize the trunk
# Its buffers move into free sites of the band.
detailed_placement

proc leg_end {name} {
  set last [lindex [dict get $::legs $name buffers] end]
  return [[[$::block findInst $last] findITerm Y] getNet]
}

# Give the trunk's wires double width and spacing
# Each net into a trunk buffer gets the rule, and so does a lane leg's drop,
# before padding so that the legs are matched on the wires that they will
# have. The legs are meant for M6 and the drops for M7, which the router
# must be held to.
create_ndr -name trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets {}
foreach cell [concat [list $root] {*}[lmap {name leg} $legs {dict get $leg buffers}]] {
  lappend trunk_nets [[[$block findInst $cell] findITerm A] getNet]
}
dict for {name leg} $legs {
  if {[string match lane* $name]} {
    lappend trunk_nets [leg_end $name]
  }
}
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr trunk -net [$net getName]
}
puts "cts: [llength [lsort -unique $trunk_nets]] trunk nets at double width and spacing"

# Build the trees below the legs
# Only the nets at the ends of the port and ungated legs get a tree, and
# ring_clk gets its own. The lane legs end at their partitions' pins.
set_wire_rc -clock -layer $clock_wires
set tree_nets [list ring_clk]
foreach name {free port0_sram port0_east port0_input port0_band port1_sram port1_east port1_input port1_band} {
  lappend tree_nets [[leg_end $name] getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf $trunk_cell \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew 30 -sink_clustering_size 32 -sink_clustering_max_diameter 30

# Tap the input and write register trees off their memory leg
# Each tap starts at the leg's end and moves up the leg below, once the
# tree can be timed.
foreach port {0 1} {
  foreach name {input band} {
    set input [[$block findInst [lindex [dict get $legs port${port}_$name buffers] 0]] findITerm A]
    $input disconnect
    $input connect [leg_end port${port}_sram]
  }
}

# Hang the memories on their port's register tree
# Each clock pin joins the tree of the nearest register on the memory leg,
# because a tree of their own would clock them apart from the registers
# that they talk to. A buffer of its own drives each memory clock pin,
# because hung straight on a leaf it slowed that leaf's registers to 99 ps
# of clock slew at TT, over the limit of 60 ps (run R3). The buffer hangs
# on the net in front of that register's leaf buffer, because behind the
# leaf it clocked the memory 60 ps after its write registers at FF, which
# with the memory's 50 ps of hold time cost two hold cells a data bit
# (run H2).
set sram_clock_buffers {}
set sram_buffers [dict create]
dict for {port pins} $sram_pins {
  set registers [dict get $legs port${port}_sram sinks]
  foreach pin $pins {
    lassign [centre $pin] pin_x pin_y
    set best ""
    foreach register $registers {
      lassign [centre $register] register_x register_y
      set distance [expr {abs($register_x - $pin_x) + abs($register_y - $pin_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $register
      }
    }
    set branch [$nearest getNet]
    set leaf [[$branch getFirstOutput] getInst]
    if {[string match clkbuf_* [$leaf getName]]} {
      set branch [[$leaf findITerm A] getNet]
    }
    $pin connect $branch
    set buffer [insert_buffer -load_pins [list [pin_name $pin]] -buffer_cell BUFx4f_ASAP7_75t_SL \
      -location [list $pin_x $pin_y] -buffer_name sram_clock_ -net_name sram_clock_]
    lappend sram_clock_buffers [get_full_name $buffer]
    dict lappend sram_buffers [[$pin getInst] getName] [get_full_name $buffer]
    puts [format "cts: %s on %s through %s, %.1f um from %s" [pin_name $pin] [$branch getName] \
      [get_full_name $buffer] $best [pin_name $nearest]]
  }
}

# Time the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

proc pin_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no core_clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Group the registers that set the mean
# The mean is sign-off's: the top's own rising-edge core_clk registers,
# without memories, partitions and clock gates. The tapped trees move it,
# and the others are measured once after each padding.
set mean_pins [dict create other {} input0 {} input1 {} band0 {} band1 {}]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  set group other
  if {[regexp {^u_port([01])\.} $name -> port]} {
    if {[input_register $name $port]} {
      set group input$port
    } elseif {[string match u_port$port.u_deskew.band_data* $name]} {
      set group band$port
    }
  }
  dict lappend mean_pins $group [get_full_name $pin]
}

proc measure_others {} {
  foreach corner {SS FF} {
    dict set ::other_total $corner [tcl::mathop::+ {*}[lmap pin [dict get $::mean_pins other] {pin_arrival $pin $corner}]]
  }
}

# Mean arrival of the top's registers, and each tapped group's earliest,
# average and latest, in ps
proc group_spread {corner} {
  set total [dict get $::other_total $corner]
  set count [llength [dict get $::mean_pins other]]
  set spread [dict create]
  foreach group {input0 input1 band0 band1} {
    set arrivals [lmap pin [dict get $::mean_pins $group] {pin_arrival $pin $corner}]
    set sum [tcl::mathop::+ {*}$arrivals]
    set total [expr {$total + $sum}]
    incr count [llength $arrivals]
    dict set spread $group [list [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
  return [list [expr {$total / $count}] $spread]
}

# How far a tapped group stands ahead of its window, in ps
# The cb inputs' 0 ns minimum budget counts from the reference register's
# early arrival, about 23 ps before the mean at FF, so every input bit
# missed hold at FF. Tree delays grow about 1.6 times from FF to SS, and an
# advance that covered the FF deficit would put the input registers beyond
# the port register limit of 35.45 ps at SS and take as much from their
# setup there. Their earliest is therefore kept within 30 ps of the mean at
# SS and FF, and hold repair keeps cells only on the bits still short. The
# write registers are no port registers, and their average is held 15 ps
# ahead of the mean at FF, where the partitions' outputs missed hold.
set input_limit 30.0
set band_advance 15.0
set tap_corner [dict create input SS band FF]
proc tap_shortfall {port name corner} {
  lassign [group_spread $corner] mean spread
  lassign [dict get $spread $name$port] earliest average
  if {$name eq "input"} {
    return [expr {$mean - $::input_limit - $earliest}]
  }
  return [expr {$mean - $::band_advance - $average}]
}

# Choose the taps
# Each tree takes the latest stage of its memory leg from which it still
# arrives ahead of its window, so that padding can bring it back.
measure_others
foreach port {0 1} {
  foreach name {input band} {
    set input [[$block findInst [lindex [dict get $legs port${port}_$name buffers] 0]] findITerm A]
    set corner [dict get $tap_corner $name]
    foreach stage [lreverse [dict get $legs port${port}_sram buffers]] {
      $input disconnect
      $input connect [[[$block findInst $stage] findITerm Y] getNet]
      estimate_parasitics -placement
      set short [tap_shortfall $port $name $corner]
      if {$short >= 0} {
        break
      }
    }
    puts [format "cts: port%d_%s taps %s, %.1f ps ahead of its window at %s" $port $name $stage $short $corner]
  }
}

# Hang each memory's clock higher up its tree
# The memories hold every input 50 ps past their clock. Hung in front of
# the nearest register's leaf, they were clocked about 12 ps after their
# write registers at FF and took 474 hold cells on the write data (run H3).
# Each memory's two clock buffers climb the register tree from there, one
# net at a time up to the leg's end, until every input of the memory meets
# hold at FF with the margin, which leaves room for routing. A step that
# leaves setup at SS under its margin is taken back. The legs are padded
# after this, because the buffers load the nets that they climb to.
set sram_hold_margin 15.0
set sram_setup_margin 50.0
proc sram_slack {memory} {
  set pins [get_pins -of_objects [get_cells $memory] -filter "direction == input"]
  set hold 1e6
  foreach path [find_timing_paths -path_delay min -scenes FF -to $pins -group_path_count 1] {
    set hold [expr {min($hold, [$path slack] * 1e12)}]
  }
  set setup 1e6
  foreach path [find_timing_paths -path_delay max -scenes SS -to $pins -group_path_count 1] {
    set setup [expr {min($setup, [$path slack] * 1e12)}]
  }
  return [list $hold $setup]
}

proc hang_sram_buffers {buffers net} {
  foreach buffer $buffers {
    set input [[$::block findInst $buffer] findITerm A]
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
}

dict for {memory buffers} $sram_buffers {
  lassign [sram_slack $memory] hold setup
  set start_hold $hold
  set steps 0
  while {$hold < $sram_hold_margin} {
    set net [[[$block findInst [lindex $buffers 0]] findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    hang_sram_buffers $buffers [[[$driver getInst] findITerm A] getNet]
    lassign [sram_slack $memory] next_hold next_setup
    if {$next_setup < $sram_setup_margin} {
      hang_sram_buffers $buffers $net
      break
    }
    set hold $next_hold
    set setup $next_setup
    incr steps
  }
  set net [[[$block findInst [lindex $buffers 0]] findITerm A] getNet]
  puts [format "cts: %s clocked from %s, %d nets up, hold at FF %.1f ps (was %.1f), setup at SS %.1f ps" \
    $memory [$net getName] $steps $hold $start_hold $setup]
}

# Mean clock arrival at a leg's sinks, in ps
# A lane's partition adds its own tree, and a sample of at most 200 sinks
# stands for a long leg.
proc leg_arrival {name corner} {
  set sinks [dict get $::legs $name sinks]
  set step [expr {max(1, [llength $sinks] / 200)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set total [expr {$total + [pin_arrival [pin_name [lindex $sinks $index]] $corner]}]
    incr count
  }
  set arrival [expr {$total / $count}]
  if {[string match lane* $name]} {
    set arrival [expr {$arrival + [dict get $::lane_trees $corner]}]
  }
  return $arrival
}

# Pad the early legs
# Every leg is held to the latest one at both corners. Pads are cells and
# the far legs mostly wire, which scale apart from SS to FF, so a pad goes
# in front of a leg's first stage only while it brings the leg's worse
# corner nearer, and the last one comes out again where it did not.
proc leg_error {name targets} {
  set error 0.0
  dict for {corner target} $targets {
    set error [expr {max($error, abs($target - [leg_arrival $name $corner]))}]
  }
  return $error
}

proc add_pad {name cell} {
  set first [lindex [concat [dict get $::legs $name pads] [dict get $::legs $name buffers]] 0]
  set pad [get_full_name [insert_buffer -load_pins [list $first/A] -buffer_cell $cell \
    -location [centre [[$::block findInst $first] findITerm A]] \
    -buffer_name ${name}_pad_ -net_name ${name}_pad_]]
  dict set ::legs $name pads [linsert [dict get $::legs $name pads] 0 $pad]
  return $pad
}

proc pad_leg {name targets} {
  set error [leg_error $name $targets]
  while {$error > $::match_tolerance && [llength [dict get $::legs $name pads]] < $::pad_limit} {
    set pad [add_pad $name $::pad_cell]
    set padded [leg_error $name $targets]
    if {$padded >= $error} {
      remove_buffers [list $pad]
      dict set ::legs $name pads [lrange [dict get $::legs $name pads] 1 end]
      break
    }
    set error $padded
  }
  return $error
}

set targets [dict create]
set matched [lsearch -all -inline -not -regexp [dict keys $legs] {^port[01]_(input|band)$}]
foreach corner {SS FF} {
  set arrivals [lmap name $matched {leg_arrival $name $corner}]
  dict set targets $corner [tcl::mathfunc::max {*}$arrivals]
  puts [format "cts: legs arrive from %.1f to %.1f ps at %s before padding" \
    [tcl::mathfunc::min {*}$arrivals] [dict get $targets $corner] $corner]
}
foreach name $matched {
  puts [format "cts: leg %s within %.1f ps of the latest" $name [pad_leg $name $targets]]
}

# Pad the taps
# RVT pads slow down about 2.3 times from FF to SS, against 1.6 for the
# tree, so they take an advance off at SS faster than at FF. They go in
# while a tree stands more than one of them ahead of its window, and SLVT
# pads, which scale about 1.5 times, close the rest in smaller steps. Each
# pad also moves the mean, so every tap takes a pad a round until none
# needs one.
measure_others
set coarse_pad BUFx2_ASAP7_75t_R
set fine_pad BUFx2_ASAP7_75t_SL
set steps [dict create]
for {set round 0} {$round < $pad_limit} {incr round} {
  set padded 0
  foreach port {0 1} {
    foreach name {input band} {
      set corner [dict get $tap_corner $name]
      set short [tap_shortfall $port $name $corner]
      set step [expr {[dict exists $steps $port$name] ? [dict get $steps $port$name] : 25.0}]
      if {$short > $step} {
        add_pad port${port}_$name $coarse_pad
        estimate_parasitics -placement
        dict set steps $port$name [expr {$short - [tap_shortfall $port $name $corner]}]
        set padded 1
      } elseif {$short > 0 || [tap_shortfall $port $name FF] > 0} {
        add_pad port${port}_$name $fine_pad
        estimate_parasitics -placement
        set padded 1
      }
    }
  }
  if {!$padded} {
    break
  }
}

# Time the fan-out of the input registers for hold at FF
# The early clock takes as much from hold on the paths that these registers
# launch. While a functional one of them misses the tree stage's hold margin
# at FF, a pad more goes in, up to the mean. Scan hops to other registers are
# left to hold repair.
set input_margin 5.0
proc fanout_hold {port} {
  set cells [get_cells -of_objects [get_pins [dict get $::mean_pins input$port]]]
  set worst 1e6
  set hops 0
  foreach path [find_timing_paths -path_delay min -scenes FF -from $cells -slack_max $::input_margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    if {[string match */SI [get_full_name [$path endpoint]]]} {
      incr hops
      continue
    }
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return [list $worst $hops]
}

foreach port {0 1} {
  while {[llength [dict get $legs port${port}_input pads]] < $pad_limit} {
    lassign [fanout_hold $port] worst hops
    if {$worst >= $input_margin || [tap_shortfall $port input SS] < -$input_limit} {
      break
    }
    puts [format "cts: port %d input fan-out hold %.1f ps at FF, one pad more" $port $worst]
    add_pad port${port}_input $fine_pad
    estimate_parasitics -placement
  }
}

# Keep setup into the write registers
# The write registers' early clock gives hold time on the paths from the
# partitions' outputs, which took hold cells at FF, and takes as much setup.
# While a write register misses the margin at SS, a pad goes in front of
# its tap.
set band_margin 20.0
proc band_slack {port side scene} {
  set data [get_pins -of_objects [get_cells u_port$port.u_deskew.band_data*] -filter "lib_pin_name == D"]
  set worst 1e6
  foreach path [find_timing_paths -path_delay $side -scenes $scene -to $data -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

foreach port {0 1} {
  while {[band_slack $port max SS] < $band_margin && [llength [dict get $legs port${port}_band pads]] < $pad_limit} {
    add_pad port${port}_band $fine_pad
    estimate_parasitics -placement
  }
  lassign [group_spread FF] mean spread
  puts [format "cts: port %d write registers %.1f ps from the mean at FF, %d pads, setup %.1f ps at SS, hold %.1f ps at FF" \
    $port [expr {[lindex [dict get $spread band$port] 1] - $mean}] \
    [llength [dict get $legs port${port}_band pads]] [band_slack $port max SS] [band_slack $port min FF]]
}

# Report the input registers' clock
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set inputs_report [open $reports/cts_inputs.rpt w]
puts $inputs_report [format "%-5s %5s %-20s %-20s %12s %14s %12s %12s" port pads \
  "SS_to_mean_ps" "FF_to_mean_ps" fanout_FF_ps "scan_hops_FF" bits_short setup_SS_ps]
foreach port {0 1} {
  set columns {}
  foreach corner {SS FF} {
    lassign [group_spread $corner] mean spread
    lassign [dict get $spread input$port] earliest average latest
    lappend columns [format "%.1f to %.1f" [expr {$earliest - $mean}] [expr {$latest - $mean}]]
  }
  lassign [fanout_hold $port] worst hops
  set data [get_pins -of_objects [get_cells -of_objects [get_pins [dict get $mean_pins input$port]]] -filter "lib_pin_name == D"]
  set short 0
  foreach path [find_timing_paths -path_delay min -scenes FF -to $data -slack_max 0 -group_path_count 10000 \
                  -endpoint_path_count 1] {
    incr short
  }
  set setup 1e6
  foreach path [find_timing_paths -path_delay max -scenes SS -to $data -group_path_count 1] {
    set setup [expr {min($setup, [$path slack] * 1e12)}]
  }
  set line [format "%-5d %5d %-20s %-20s %12.1f %14d %12d %12.1f" $port \
    [llength [dict get $legs port${port}_input pads]] {*}$columns $worst $hops $short $setup]
  puts $inputs_report $line
  puts "cts: inputs $line"
}
close $inputs_report

# Hold the trunk as built
# Later repairs would otherwise size or remove its buffers and pads.
detailed_placement
set trunk_cells [concat [list $root] $sram_clock_buffers]
dict for {name leg} $legs {
  lappend trunk_cells {*}[dict get $leg pads] {*}[dict get $leg buffers]
}
set_dont_touch $trunk_cells

# Hold the trunk's nets as built
# Later repairs would otherwise buffer them for slew as if they were data.
set trunk_wires {}
foreach cell $trunk_cells {
  lappend trunk_wires [get_full_name [get_nets -of_objects [get_pins $cell/A]]]
}
dict for {name leg} $legs {
  if {[string match lane* $name]} {
    lappend trunk_wires [[leg_end $name] getName]
  }
}
set_dont_touch [get_nets [lsort -unique $trunk_wires]]
puts "cts: [llength [lsort -unique $trunk_wires]] trunk nets held"

# Repair setup and hold in both modes
# The constraints are read again on the estimated wires, so that the port
# budgets count from the register nearest the mean arrival. Read before the
# estimate, they took one up to 100 ps off it, and the repairs put 175 ps
# of hold buffers on the MAC outputs that their setup then lacked (run C1).
add_shift_mode $::env(SHIFT_SDC) $corner_libs
estimate_parasitics -placement
top_read_constraints
repair_design
repair_timing -setup -setup_margin 0
top_repair_hold 5
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Report the trunk
# Each leg's mean arrival counts a lane's own tree, so that all eleven are
# compared at the registers.
set trunk [open $reports/cts_trunk.rpt w]
puts $trunk [format "%-12s %6s %5s %7s %9s %9s" leg stages pads sinks SS_ps FF_ps]
dict for {name leg} $legs {
  set line [format "%-12s %6d %5d %7d %9.1f %9.1f" $name [llength [dict get $leg buffers]] \
    [llength [dict get $leg pads]] [llength [dict get $leg sinks]] \
    [leg_arrival $name SS] [leg_arrival $name FF]]
  puts $trunk $line
  puts "cts: $line"
}
close $trunk

# Report the gates' enables
set enables [get_pins -of_objects [get_cells -hierarchical u_cg_*.u_icg] -filter "lib_pin_name == ENA"]
report_checks -path_delay max -scenes SS -to $enables -format end -group_path_count 20 \
  -endpoint_path_count 1 > $reports/cts_gates.rpt

# Latest clock arrival at a pin, in ps
proc late_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no core_clk arrival at $pin"
  }
  return $late
}

# Find the worst enable slack and the latest enable register
set enable_slack ""
set enable_arrival 0.0
foreach path [find_timing_paths -path_delay max -scenes SS -to $enables -group_path_count 20 \
                -endpoint_path_count 1] {
  set slack [expr {[$path slack] * 1e12}]
  if {$enable_slack eq "" || $slack < $enable_slack} {
    set enable_slack $slack
  }
  set register [[$path startpoint] instance]
  set clock_pin [get_pins -of_objects $register -filter "direction == input && is_clock == 1"]
  set arrival [late_arrival [get_full_name $clock_pin] SS]
  if {$arrival > $enable_arrival} {
    set enable_arrival $arrival
    set enable_register [get_full_name $register]
  }
}

# Find the latest core_clk insertion at the top's flops and memories
set insertion 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [$pin instance] ref_name] eq "rxa_lane"} {
    continue
  }
  set arrival [late_arrival [get_full_name $pin] SS]
  if {$arrival > $insertion} {
    set insertion $arrival
    set insertion_pin [get_full_name $pin]
  }
}

# Count the setup misses at SS, and those at the scan ports
set setup_misses 0
set scan_misses 0
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 100000 \
                -endpoint_path_count 1] {
  incr setup_misses
  if {[string match scan_* [get_full_name [$path startpoint]]] ||
      [string match scan_* [get_full_name [$path endpoint]]]} {
    incr scan_misses
  }
}

# Write the closure table
lassign [corner_slack SS max] setup_worst setup_total
set hold_worst ""
foreach scene {FF SS shift_FF shift_SS} {
  lassign [corner_slack $scene min] worst total
  if {$hold_worst eq "" || $worst < $hold_worst} {
    set hold_worst $worst
  }
}
set closure [open $reports/cts_closure.rpt w]
foreach {item figure limit} [list \
    "setup at SS, worst (ps)" [format %.1f $setup_worst] 0 \
    "setup at SS, failing ends (at scan ports)" "$setup_misses ($scan_misses)" 0 \
    "hold, both modes, SS and FF, worst (ps)" [format %.1f $hold_worst] 0 \
    "gate enable slack at SS (ps)" [format %.1f $enable_slack] 0 \
    "enable register arrival L at SS (ps)" [format "%.1f at %s" $enable_arrival $enable_register] "below 500" \
    "core_clk insertion at SS, top flops and SRAMs (ps)" [format "%.1f at %s" $insertion $insertion_pin] "below 646"] {
  set line [format "%-52s %-12s %s" $item $limit $figure]
  puts $closure $line
  puts "cts: $line"
}
close $closure

# Report the clocks and slack
foreach corner {SS FF} {
  report_clock_latency -include_internal_latency -scenes $corner -digits 1 > $reports/cts_latency_$corner.rpt
  report_clock_skew -setup -include_internal_latency -scenes $corner -digits 1 > $reports/cts_skew_$corner.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 10 -digits 1 > $reports/cts_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/cts_hold_FF.rpt
write_timing_summary $reports/cts_summary.rpt cts {core_clk ring_clk}

# Save the trunk and trees
write_db $build/5_cts.odb
write_def $build/5_cts.def
puts "cts: wrote $build/5_cts.odb"
