# Scan chain stitching

source [file join [file dirname [info script]] plan.tcl]
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_buffer_master [$scan_db findMaster BUFx2_ASAP7_75t_R]

# Clock port behind a clock net, through buffers, inverters and clock gates
proc scan_clock_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc scan_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# First stage of a synchronizer
proc scan_sync_first {name} {
  set plain [string map {\\ {}} $name]
  return [expr {[string match *sync* $plain] && [string match {*sync_stage\[0\]*} $plain]}]
}

# Order flops in bands from one end of y to the other, turning at each band
# The band height sqrt(3 W H / n) balances the runs across a band against
# the steps inside it.
proc scan_bands {flops from_top} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set height [expr {max(1.0, $high - $low)}]
  set band [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set keyed {}
  foreach flop $flops {
    set y [lindex $flop 2]
    set index [expr {int(($from_top ? $high - $y : $y - $low) / $band)}]
    set along [expr {$index % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend keyed [list $index $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Order one chain's flops as a U: down the west half, back up the east half
proc scan_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [scan_bands [lrange $flops 0 [expr {$half - 1}]] 1] \
    [scan_bands [lrange $flops $half end] 0]]
}

proc scan_port_name {bterm} {
  return [string map {[ _ ] {}} [$bterm getName]]
}

# Buffer beside a scan port, placed for legalization to finish
proc scan_port_buffer {bterm input output} {
  set buffer [odb::dbInst_create $::scan_block $::scan_buffer_master [scan_port_name $bterm]_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set core [$::scan_block getCoreArea]
  lassign [scan_centre [$bterm getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::scan_buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::scan_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_connect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Net that feeds the first flop of a chain from its scan_in port
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    set inner [odb::dbNet_create $::scan_block [scan_port_name $bterm]_buffered]
    scan_port_buffer $bterm $net $inner
    return $inner
  }
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && [string match BUF* [[[$load getInst] getMaster] getName]]} {
    return [[[$load getInst] findITerm Y] getNet]
  }
  error "scan: [$bterm getName] already drives [llength $loads] pins"
}

# Drive a scan_out port from a net, through the port's own buffer
proc scan_output_from {bterm net} {
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "scan: [$bterm getName] is driven by [$inst getName]"
      }
      scan_connect [$inst findITerm A] $net
      return
    }
  }
  scan_port_buffer $bterm $net $port_net
}

# Flops that may end a chain
# A synchronizer's first stage never does, since its output would reach
# scan_out as a second load. A tail also drives at most one other pin, so
# that the port path starts from a light load, and no clock gate, whose
# enable path is the tightest once the clock tree is built.
proc scan_head_fits {flop} {
  return [expr {![scan_sync_first [[lindex $flop 0] getName]]}]
}

proc scan_feeds_gate {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && $next ne $net && [scan_feeds_gate $next [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc scan_tail_fits {flop} {
  set net [[[lindex $flop 0] findITerm QN] getNet]
  if {![scan_head_fits $flop]} {
    return 0
  }
  if {$net eq "NULL"} {
    return 1
  }
  return [expr {[llength [$net getITerms]] <= 2 && [llength [$net getBTerms]] == 0 && ![scan_feeds_gate $net 4]}]
}

# Take the flop nearest a point that fits out of a list
proc scan_take {listname point fits} {
  upvar $listname flops
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - [lindex $point 0]) + abs([lindex $flop 2] - [lindex $point 1])}]
    if {($best < 0 || $distance < $best_distance) && [$fits $flop]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "scan: no flop left to end a chain"
  }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $flop
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# Find the scan flops and their clocks
# Spare flops are set aside to end the chains.
set scan_flops [dict create]
set scan_spares [dict create]
foreach scan_inst [$scan_block getInsts] {
  if {![string match SDFH* [[$scan_inst getMaster] getName]]} {
    continue
  }
  set scan_clock [scan_clock_of [[$scan_inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $scan_clock]} {
    error "scan: [$scan_inst getName] is clocked from '$scan_clock', which has no chain"
  }
  set scan_flop [list $scan_inst {*}[scan_centre [$scan_inst getBBox]]]
  if {[string match spare_* [$scan_inst getName]]} {
    dict lappend scan_spares $scan_clock $scan_flop
  } else {
    dict lappend scan_flops $scan_clock $scan_flop
  }
}

# Order each clock's chains
# Each chain starts at the flop nearest its scan_in pin and ends at the one
# nearest its scan_out pin, which keeps the port paths short in the top's
# functional timing. The other flops are cut into strips west to east, taken
# by the chains in the order of their ends.
set scan_orders [dict create]
dict for {scan_clock scan_group} $scan_chains {
  set scan_pool [expr {[dict exists $scan_flops $scan_clock] ? [dict get $scan_flops $scan_clock] : {}}]
  set scan_count [llength $scan_group]
  if {[llength $scan_pool] > $scan_count * $plan_scan_length || [llength $scan_pool] < 2 * $scan_count} {
    error "scan: [llength $scan_pool] $scan_clock flops do not fit $scan_count chains of 2 to $plan_scan_length"
  }

  # Take the ends
  set scan_ends {}
  foreach scan_chain $scan_group {
    set scan_head [scan_take scan_pool [scan_centre [[$scan_block findBTerm scan_in\[$scan_chain\]] getBBox]] \
      scan_head_fits]
    set scan_tail [scan_take scan_pool [scan_centre [[$scan_block findBTerm scan_out\[$scan_chain\]] getBBox]] \
      scan_tail_fits]
    lappend scan_ends [list $scan_chain [expr {([lindex $scan_head 1] + [lindex $scan_tail 1]) / 2}] \
      $scan_head $scan_tail]
  }

  # Fill each chain with a strip, run as a U from the end nearer its head
  set scan_pool [lsort -real -index 1 $scan_pool]
  set scan_start 0
  set scan_index 0
  foreach scan_end [lsort -real -index 1 $scan_ends] {
    lassign $scan_end scan_chain scan_middle scan_head scan_tail
    set scan_size [expr {[llength $scan_pool] / $scan_count + ($scan_index < [llength $scan_pool] % $scan_count)}]
    set scan_sequence [scan_order [lrange $scan_pool $scan_start [expr {$scan_start + $scan_size - 1}]]]
    incr scan_start $scan_size
    incr scan_index
    if {[llength $scan_sequence] > 1
        && [scan_distance $scan_head [lindex $scan_sequence 0]] + [scan_distance [lindex $scan_sequence end] $scan_tail]
        > [scan_distance $scan_head [lindex $scan_sequence end]] + [scan_distance [lindex $scan_sequence 0] $scan_tail]} {
      set scan_sequence [lreverse $scan_sequence]
    }
    dict set scan_orders $scan_chain [list $scan_clock [list $scan_head {*}$scan_sequence $scan_tail]]
  }
}

# Append the spare flops
# Each chain first takes the spare flop nearest its scan_out pin as its new
# end, so that the port path stays short. Every other spare flop joins the
# chain that holds the flop nearest it, and a chain's spares run from its
# old end from one to the next nearest.
proc scan_any {flop} {
  return 1
}

dict for {scan_clock scan_pool} $scan_spares {
  set scan_group [dict get $scan_chains $scan_clock]
  set scan_added [dict create]
  foreach scan_chain $scan_group {
    if {[llength $scan_pool] > 0} {
      dict set scan_added $scan_chain end [scan_take scan_pool \
        [scan_centre [[$scan_block findBTerm scan_out\[$scan_chain\]] getBBox]] scan_any]
      dict set scan_added $scan_chain rest {}
    }
  }
  foreach scan_spare $scan_pool {
    set scan_best {}
    foreach scan_chain $scan_group {
      foreach scan_flop [lindex [dict get $scan_orders $scan_chain] 1] {
        set scan_gap [scan_distance $scan_spare $scan_flop]
        if {$scan_best eq {} || $scan_gap < $scan_best_gap} {
          set scan_best $scan_chain
          set scan_best_gap $scan_gap
        }
      }
    }
    dict set scan_added $scan_best rest [concat [dict get $scan_added $scan_best rest] [list $scan_spare]]
  }
  dict for {scan_chain scan_spare_set} $scan_added {
    lassign [dict get $scan_orders $scan_chain] scan_clock scan_sequence
    set scan_rest [dict get $scan_spare_set rest]
    while {[llength $scan_rest] > 0} {
      lappend scan_sequence [scan_take scan_rest [lrange [lindex $scan_sequence end] 1 2] scan_any]
    }
    lappend scan_sequence [dict get $scan_spare_set end]
    dict set scan_orders $scan_chain [list $scan_clock $scan_sequence]
  }
}

# Stitch each chain from scan_in through SI and QN to scan_out
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $scan_report [format "%-6s %-9s %6s %9s  %s" chain clock flops wire_um "first and last flop"]
set scan_lists {}
set scan_new_nets 0
foreach scan_chain [lsort -integer [dict keys $scan_orders]] {
  lassign [dict get $scan_orders $scan_chain] scan_clock scan_sequence
  set scan_input [$scan_block findBTerm scan_in\[$scan_chain\]]
  set scan_output [$scan_block findBTerm scan_out\[$scan_chain\]]
  set scan_net [scan_input_net $scan_input]
  set scan_at [scan_centre [$scan_input getBBox]]
  set scan_wire 0
  foreach scan_flop $scan_sequence {
    set scan_inst [lindex $scan_flop 0]
    scan_connect [$scan_inst findITerm SI] $scan_net
    set scan_wire [expr {$scan_wire + [scan_distance [list {} {*}$scan_at] $scan_flop]}]
    set scan_at [lrange $scan_flop 1 2]
    set scan_net [[$scan_inst findITerm QN] getNet]
    if {$scan_net eq "NULL"} {
      set scan_net [odb::dbNet_create $scan_block scan_output_[incr scan_new_nets]]
      [$scan_inst findITerm QN] connect $scan_net
    }
  }
  scan_output_from $scan_output $scan_net
  set scan_wire [expr {($scan_wire + [scan_distance [list {} {*}$scan_at] \
    [list {} {*}[scan_centre [$scan_output getBBox]]]]) / double($scan_dbu)}]

  # Report the chain
  set scan_names [lmap scan_flop $scan_sequence {[lindex $scan_flop 0] getName}]
  set scan_line [format "%-6d %-9s %6d %9.1f  %s %s" $scan_chain $scan_clock [llength $scan_sequence] $scan_wire \
    [lindex $scan_names 0] [lindex $scan_names end]]
  puts $scan_report $scan_line
  puts "scan: chain $scan_line"
  lappend scan_lists "chain $scan_chain" {*}$scan_names
}

# Remove the ties that no longer drive anything
set scan_ties 0
foreach scan_inst [$scan_block getInsts] {
  if {![string match TIE* [[$scan_inst getMaster] getName]]} {
    continue
  }
  foreach scan_pin [$scan_inst getITerms] {
    set scan_net [$scan_pin getNet]
    if {[$scan_pin isOutputSignal] && $scan_net ne "NULL" && [llength [$scan_net getITerms]] == 1
        && [llength [$scan_net getBTerms]] == 0} {
      odb::dbInst_destroy $scan_inst
      odb::dbNet_destroy $scan_net
      incr scan_ties
      break
    }
  }
}
puts "scan: removed $scan_ties tie cells"

# List every chain's flops in order, scan_in first
puts $scan_report "\n[join $scan_lists \n]"
close $scan_report
