# Top boundary and variation

# Drive inputs from a mid-size buffer
# The hand-off timing views are written with SDC_TIMING_VIEWS set to 1,
# because a view would otherwise count the clock port's driver into every
# arc.
if {!([info exists ::env(SDC_TIMING_VIEWS)] && $::env(SDC_TIMING_VIEWS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Load outputs
set_load 5 [all_outputs]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register files by 10%
# Their Liberty has a typical corner only, so their delays at SS and FF are
# estimates.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
