# Scan faults for the floorplan check's self-test

set fault $::env(FAULT)
puts "scan_faults: $fault in $::env(CHECK_DEF)"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Read the chains from the stitching report, scan_in end first
set chains [dict create]
set file [open $::env(SCAN_CHAINS)]
set chain {}
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)$} $line -> chain]} {
    continue
  }
  if {$chain ne {} && [string trim $line] ne {}} {
    dict lappend chains $chain [$block findInst [string trim $line]]
  }
}
close $file

proc move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

switch $fault {
  break {
    # Cut chain 0 in the middle
    set flops [dict get $chains 0]
    [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI] disconnect
  }
  join {
    # Run chain 1 on from the end of chain 0
    move [[lindex [dict get $chains 1] 0] findITerm SI] [output_net [lindex [dict get $chains 0] end]]
  }
  clock {
    # Clock one flop of the ring chain from core_clk
    move [[lindex [dict get $chains 5] 10] findITerm CLK] [[$block findBTerm core_clk] getNet]
  }
  sync_end {
    # End a chain on the first synchronizer stage that it holds
    foreach chain [dict keys $chains] {
      foreach inst [dict get $chains $chain] {
        if {[string match {*sync_stage\\\[0\\\]*} [$inst getName]]} {
          set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
          foreach iterm [$output getITerms] {
            set buffer [$iterm getInst]
          }
          move [$buffer findITerm A] [output_net $inst]
          puts "scan_faults: chain $chain now ends on [$inst getName]"
          break
        }
      }
      if {[info exists buffer]} {
        break
      }
    }
  }
  flat_enable {
    # Hang every scan enable straight on the port
    set port [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        move [$inst findITerm SE] $port
      }
    }
  }
  spare_group {
    # Take out spare group 5, closing the chains around its flops
    foreach inst [$block getInsts] {
      if {![string match spare_5_* [$inst getName]]} {
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm SI] getNet]
        foreach iterm [[output_net $inst] getITerms] {
          if {[$iterm getInst] ne $inst} {
            move $iterm $input
          }
        }
      }
      odb::dbInst_destroy $inst
    }
    foreach net [$block getNets] {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  spare_loose {
    # Free spare group 0, move it half the die east and untie one input
    set shift [expr {[[$block getDieArea] xMax] / 2}]
    foreach inst [$block getInsts] {
      if {[string match spare_0_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
      }
    }
    [[$block findInst spare_0_nand2_0] findITerm A] disconnect
  }
  spare_clock {
    # Clock one spare flop from ring_clk
    move [[$block findInst spare_0_flop_0] findITerm CLK] [[$block findBTerm ring_clk] getNet]
  }
  spare_order {
    # Swap chain 0's first spare flop with the functional flop before it
    set flops [dict get $chains 0]
    set index [lsearch -glob [lmap inst $flops {$inst getName}] spare_*]
    set functional [lindex $flops [expr {$index - 1}]]
    set spare [lindex $flops $index]
    set before [[$functional findITerm SI] getNet]
    set between [output_net $functional]
    set after [output_net $spare]
    set loads [$after getITerms]
    move [$spare findITerm SI] $before
    move [$functional findITerm SI] $after
    foreach iterm $loads {
      if {[$iterm getInst] ne $spare} {
        move $iterm $between
      }
    }
  }
  lane_ports {
    # Feed lane 0's first chain from the port of its second
    move [[$block findInst u_lane0] findITerm "scan_in\[0\]"] [[$block findBTerm "scan_in\[1\]"] getNet]
  }
  default {
    error "scan_faults: no fault $fault"
  }
}

write_def $::env(FAULT_DEF)
puts "scan_faults: wrote $::env(FAULT_DEF)"
