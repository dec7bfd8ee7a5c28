# Synthesis script

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the libraries
# The first library sets the units, so macro views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -dont_use $::env(SYNTH_DONT_USE) $lib
}

# Keep registers as written
# Registers stay by name and polarity, so that the sign-off RTL check and the
# equivalence checker can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
set rtl_options {}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)
link_design $top

# Read the constraints
# The constraints source procedures from outside the repository, which the
# reader sees only in a folder named here.
set read_options {}
if {[info exists ::env(SYNTH_SDC_DIR)]} {
  if {$::env(SYNTH_SDC_DIR) eq ""} {
    error "synth: SYNTH_SDC_DIR is set but empty"
  }
  set read_options [list -read_dir $::env(SYNTH_SDC_DIR)]
}
read_sdc {*}$read_options $::env(SYNTH_SDC)

# Keep instantiated clock gates
# A gate whose enable is tied high would otherwise be removed.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates kept"

# Build the netlist
synthesize -stages $::env(SYNTH_STAGES)

# Write netlist and reports
write_netlist $::env(SYNTH_NETLIST)
write_register_record [file join $reports synth_registers.tsv]
report_results > [file join $reports synth_results.rpt]
report_cell_usage > [file join $reports synth_cells.rpt]
report_checks -path_count 20 > [file join $reports synth_timing.rpt]
report_wns > [file join $reports synth_wns.rpt]
puts "synth: wrote $::env(SYNTH_NETLIST)"
