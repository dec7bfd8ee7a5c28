# Timing figures of a stage

# Add the shift mode at both corners
# The functional mode leaves out the hold checks from the reset pins, which
# the shift mode times, so repairs must see both.
proc add_shift_mode {sdc corner_libs} {
  set_mode shift
  dict for {corner libs} $corner_libs {
    define_scene shift_$corner -mode shift -liberty $libs
  }
  read_sdc -mode shift $sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

# Earliest and latest clock latency at the registers
# Both are read from the latency report for the rising edge, in ps, with the
# early and late derates applied.
proc clock_latency {clock corner} {
  with_output_to_variable text {
    report_clock_latency -clocks $clock -scenes $corner -digits 2
  }
  set rise [string range $text [string first "rise -> rise" $text] end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $rise -> early late]} {
    error "timing: no latency of $clock at $corner"
  }
  return [list $early $late]
}

# Skew between registers that share a path
# The report adds the setup uncertainty, which is taken off again here.
proc clock_skew {clock corner} {
  with_output_to_variable text {
    report_clock_skew -setup -clocks $clock -scenes $corner -digits 2
  }
  if {![regexp -line {^\s*(-?[0-9.]+) setup skew$} $text -> skew]} {
    return 0.0
  }
  if {[regexp -line {^\s*(-?[0-9.]+) clock uncertainty$} $text -> uncertainty]} {
    set skew [expr {$skew - $uncertainty}]
  }
  return $skew
}

# Worst and total negative slack in one scene, in ps
proc corner_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [$path slack] * 1e12}]
  }
  return [list $worst $total]
}

# Write the clock and slack summary
# Each line also goes to the log with the stage's name in front.
proc write_timing_summary {file stage clocks} {
  set lines {}
  lappend lines [format "%-10s %-6s %9s %9s %9s %9s" clock corner early_ps late_ps mean_ps skew_ps]
  foreach clock $clocks {
    foreach corner {SS FF} {
      lassign [clock_latency $clock $corner] early late
      set mean [mean_clock_arrival $clock $corner]
      lappend lines [format "%-10s %-6s %9.1f %9.1f %9.1f %9.1f" $clock $corner $early $late \
        $mean [clock_skew $clock $corner]]
    }
  }
  foreach {check side scene} {setup max SS setup max FF hold min FF hold min SS
                               setup max shift_SS hold min shift_FF hold min shift_SS} {
    lassign [corner_slack $scene $side] worst total
    lappend lines [format "%s at %s: worst slack %.1f ps, total negative slack %.1f ps" \
      $check $scene $worst $total]
  }
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
    puts "$stage: $line"
  }
  close $channel
}
