# Scan flop swap

# Every DFFHQNxN becomes SDFHxN of its own flavour with the same name and
# connections, except the reset synchronizers, whose first stage must never
# shift. SE joins scan_en. SI is tied low by one tie cell for each group of
# flops until the chains are stitched.
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_enable [[$scan_block findBTerm scan_en] getNet]
set scan_tie_master [$scan_db findMaster TIELOx1_ASAP7_75t_R]
set scan_group_size 16

# Find the flops
set scan_flops {}
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
    continue
  }
  if {[string match *reset_sync* [$inst getName]]} {
    continue
  }
  lappend scan_flops [list [$inst getName] SDFHx${size}_ASAP7_75t_$flavour]
}
set scan_flops [lsort -index 0 $scan_flops]

# Swap them in name order
set scan_count 0
foreach flop $scan_flops {
  lassign $flop name twin_name
  set inst [$scan_block findInst $name]

  # Note the connections
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # Replace the cell
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $scan_block [$scan_db findMaster $twin_name] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable

  # Tie the scan input
  if {$scan_count % $scan_group_size == 0} {
    set tie_index [expr {$scan_count / $scan_group_size}]
    set tie_net [odb::dbNet_create $scan_block scan_tie_net_$tie_index]
    set tie [odb::dbInst_create $scan_block $scan_tie_master scan_tie_$tie_index]
    [$tie findITerm L] connect $tie_net
  }
  [$twin findITerm SI] connect $tie_net
  incr scan_count
}
puts "scan: swapped $scan_count flops, [expr {($scan_count + $scan_group_size - 1) / $scan_group_size}] tie cells"
