# Timing of the nets that an ECO changed

# Write the worst setup and hold slack through each changed net
# Each net gets the worst path through it in every scene, in ps, and the
# report ends with the worst of all. A net that no path crosses reads "-".
proc write_changed_net_slacks {file nets scenes} {
  set channel [open $file w]
  set header [format "%-32s" net]
  foreach scene $scenes {
    append header [format " %12s %12s" setup_$scene hold_$scene]
  }
  puts $channel $header
  set worst_setup 1e6
  set worst_hold 1e6
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      close $channel
      error "eco_timing: no net $name"
    }
    set line [format "%-32s" $name]
    foreach scene $scenes {
      foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -scenes $scene -through $net -group_path_count 1]
        if {[llength $paths] == 0} {
          append line [format " %12s" -]
          continue
        }
        set slack [expr {[[lindex $paths 0] slack] * 1e12}]
        append line [format " %12.1f" $slack]
        if {$side eq "max"} {
          set worst_setup [expr {min($worst_setup, $slack)}]
        } else {
          set worst_hold [expr {min($worst_hold, $slack)}]
        }
      }
    }
    puts $channel $line
  }
  puts $channel [format "worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
  close $channel
  puts [format "eco_timing: %d changed nets, worst setup %.1f ps, worst hold %.1f ps" \
    [llength $nets] $worst_setup $worst_hold]
  return [list $worst_setup $worst_hold]
}

# Read a net list, one name a line
proc read_names {path} {
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names [lindex $line 0]
    }
  }
  close $channel
  return $names
}
