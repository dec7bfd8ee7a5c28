# ECO timing with via resistance

source flow/common/timing.tcl
source flow/common/eco_timing.tcl
set level $::env(VIA_LEVEL)
set step $::env(VIA_STEP)
set out $::env(VIA_OUT)
puts "via_timing: $level, $step, from $::env(VIA_DEF)"

# Stop on a missing input
set inputs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(VIA_LEFS) $::env(VIA_DEF) $::env(VIA_NETS) \
  $::env(SDC) $::env(SHIFT_SDC) $::env(LIBS_SS) $::env(LIBS_FF) $::env(VIA_LIBS_SS) $::env(VIA_LIBS_FF) \
  $::env(PLATFORM_DIR)/setRC.tcl $::env(PLATFORM_DIR)/rcx_patterns.rules]
foreach path $inputs {
  if {![file readable $path]} {
    puts "via_timing: FAIL cannot read $path"
    exit 1
  }
}
file mkdir $out

# Read the libraries at both corners
set corner_libs [dict create \
  SS [concat $::env(LIBS_SS) $::env(VIA_LIBS_SS)] \
  FF [concat $::env(LIBS_FF) $::env(VIA_LIBS_FF)]]
if {$step eq "extract"} {
  foreach lib [dict get $corner_libs SS] {
    read_liberty $lib
  }
} else {
  define_corners SS FF
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(VIA_LEFS)] {
  read_lef $lef
}
read_def $::env(VIA_DEF)

# Extract in a session of its own
# The timing session runs in the flow's own timer, which reads both modes
# as the flow does.
if {$step eq "extract"} {
  # Extract once without via resistance
  # A DEF carries no resistance of the cut layers, so this is the extraction
  # without vias, kept only to show what the vias add.
  set tech [ord::get_db_tech]
  set cuts {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [regexp {^V[1-8]$} [$layer getName]]} {
      lappend cuts $layer
    }
  }
  foreach layer $cuts {
    if {[$layer getResistance] != 0} {
      puts "via_timing: FAIL [$layer getName] has [$layer getResistance] ohm before the kit's values are set"
      exit 1
    }
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/6_final_novia.spef

  # Set the kit's via resistance
  # set_layer_rc -via writes each cut layer's resistance into the technology,
  # where the extraction takes it for every cut of a via.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set values {}
  foreach layer $cuts {
    if {[$layer getResistance] <= 0} {
      puts "via_timing: FAIL [$layer getName] has no resistance after the kit's values"
      exit 1
    }
    lappend values [format "%s %.1f" [$layer getName] [$layer getResistance]]
  }
  puts "via_timing: via resistance per cut, ohm: [join $values {, }]"

  # Extract with via resistance
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/6_final.spef
  puts "via_timing: wrote $out/6_final.spef and $out/6_final_novia.spef"
  exit 0
}

# Read both modes' constraints as the flow's ECO stage does
# The flow reads them before its extraction, so the port budgets of each
# mode count from the same reference registers here. The top reads them
# once more on the extraction, as the flow does.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
if {$level eq "rxa_lane"} {
  source flow/rxa_lane/settings.tcl
  lane_time_words_from_pin 465
} else {
  source flow/ludhiana_rxa/settings.tcl
}
add_shift_mode $::env(SHIFT_SDC) $corner_libs

# Read the extraction with vias
# VIA_SPEF names another extraction to time in its place, such as the
# flow's own, which parts the timer's share of a difference from the vias'.
set spef $out/6_final.spef
if {[info exists ::env(VIA_SPEF)] && $::env(VIA_SPEF) ne ""} {
  set spef $::env(VIA_SPEF)
}
puts "via_timing: parasitics from $spef"
if {![file readable $spef]} {
  puts "via_timing: FAIL cannot read $spef"
  exit 1
}
read_spef $spef

# Stop on unannotated nets
# A driver without loads has no section in the SPEF and is left out.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  puts "via_timing: FAIL the parasitic annotation report can't be read"
  exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -of_objects $net]] > 1} {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing]} {
  puts "via_timing: FAIL [llength $missing] loaded drivers unannotated, first [lindex $missing 0]"
  exit 1
}
if {$level eq "ludhiana_rxa"} {
  set ::env(BUILD_DIR) $out
  top_read_constraints
}

# Write the worst slack of each scene
set scenes {SS FF shift_SS shift_FF}
set channel [open $out/scenes.rpt w]
puts $channel [format "%-10s %12s %12s" scene setup_ps hold_ps]
foreach scene $scenes {
  set row [list $scene]
  foreach side {max min} {
    set worst [lindex [corner_slack $scene $side] 0]
    if {$worst eq ""} {
      close $channel
      puts "via_timing: FAIL no $side path in $scene"
      exit 1
    }
    lappend row [format %.1f $worst]
  }
  puts $channel [format "%-10s %12s %12s" {*}$row]
  puts [format "via_timing: %s setup %s ps, hold %s ps" {*}$row]
}
close $channel
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $out/final_hold_FF.rpt
report_checks -path_delay min -scenes shift_FF -group_path_count 10 -digits 1 > $out/final_hold_shift_FF.rpt

# Time every changed net
set nets [read_names $::env(VIA_NETS)]
if {![llength $nets]} {
  puts "via_timing: FAIL no changed net in $::env(VIA_NETS)"
  exit 1
}
if {[catch {write_changed_net_slacks $out/changed_nets.rpt $nets $scenes} result]} {
  puts "via_timing: FAIL $result"
  exit 1
}
lassign $result setup hold
file delete $out/changed_setup_SS.rpt $out/changed_hold_FF.rpt
foreach net $nets {
  report_checks -path_delay max -scenes SS -through [get_nets $net] -digits 1 >> $out/changed_setup_SS.rpt
  report_checks -path_delay min -scenes FF -through [get_nets $net] -digits 1 >> $out/changed_hold_FF.rpt
}
if {$setup < 0 || $hold < 0} {
  puts "via_timing: FAIL a changed net misses timing"
  exit 1
}
puts "via_timing: wrote $out/scenes.rpt and $out/changed_nets.rpt"
