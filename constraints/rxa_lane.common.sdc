# Lane partition boundary and variation

# Drive inputs from a mid-size buffer
# The partition's timing views are written with SDC_TIMING_VIEWS set to 1,
# because the abstract would otherwise count the clock port's driver into
# every arc and show the top a wrong clock to output.
if {!([info exists ::env(SDC_TIMING_VIEWS)] && $::env(SDC_TIMING_VIEWS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Load outputs
set_load 5 [all_outputs]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
