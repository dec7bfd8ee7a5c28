# SKEW ECO: flops whose clocks moved

# Every standard cell on a leaf net that took new flops, from the placement
# report's flop lines, by name without escapes
proc eco_moved_flops {report} {
  set block [ord::get_db_block]
  set flops [dict create]
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] ne "flop"} {
      continue
    }
    set net [$block findNet [lindex $line 2]]
    if {$net eq "NULL"} {
      error "eco: no leaf net [lindex $line 2]"
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set flops [string map {\\ {}} [[$iterm getInst] getName]] 1
      }
    }
  }
  close $channel
  return $flops
}
