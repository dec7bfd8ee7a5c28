# Share of core_clk flops behind a regional gate

set level $::env(LEVEL)
puts "gated_share: reading $::env(GATED_DEF)"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(GATED_LEFS)] ? $::env(GATED_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(GATED_DEF)
set block [ord::get_db_block]

# Trace a clock net back to its port, noting any clock gate on the way
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return [list {} $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list {} $gated]
    }
  }
  return [list {} $gated]
}

# Count the core_clk flops and the gated ones
set flops 0
set gated 0
set lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(SDFH|DFF)} $name]} {
    lassign [clock_source [[$inst findITerm CLK] getNet]] port behind_gate
    if {$port eq "core_clk"} {
      incr flops
      incr gated $behind_gate
    }
  } elseif {$name eq "rxa_lane"} {
    lassign [clock_source [[$inst findITerm core_clk] getNet]] port behind_gate
    if {$port ne "core_clk"} {
      puts "gated_share: FAIL [$inst getName] core_clk does not reach the core_clk port"
      exit 1
    }
    incr lanes
    set lane_flops [string trim [read [open $::env(GATED_LANE_FLOPS)]]]
    incr flops $lane_flops
    incr gated [expr {$behind_gate * $lane_flops}]
  }
}

# Report against the 90% target
if {$flops == 0} {
  puts "gated_share: FAIL no core_clk flop found"
  exit 1
}
set share [expr {100.0 * $gated / $flops}]
set report [open $::env(GATED_REPORT) w]
puts $report "level $level"
puts $report "core_clk_flops $flops"
puts $report "gated_flops $gated"
puts $report "partitions $lanes"
puts $report [format "gated_share_pct %.2f" $share]
close $report
puts [format "gated_share: %d of %d core_clk flops behind a regional gate (%.2f%%, target 90%%)" $gated $flops $share]
if {$level eq "rxa_lane"} {
  set count [open $::env(GATED_LANE_FLOPS) w]
  puts $count $flops
  close $count
  exit 0
}
exit [expr {$share < 90.0}]
