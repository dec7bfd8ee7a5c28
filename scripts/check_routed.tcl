# Routed net check

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CHECK_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Count the nets that join two or more pins and have no wires
set joined 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr joined
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "check_routed: [llength $unrouted] of $joined nets have no wires [lrange $unrouted 0 4]"
if {$joined == 0 || [llength $unrouted] > 0} {
  puts "check_routed: FAIL $::env(CHECK_DEF)"
  exit 1
}
puts "check_routed: PASS $::env(CHECK_DEF)"
