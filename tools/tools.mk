# Tools of the flow

# Programs
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Versions
# Every stage stamp carries these, so a new release reruns the flow.
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) --version)

# Synthesis
# $(call synthesize,THREADS,ENVIRONMENT,LOG) runs tools/synth.tcl with the
# SYNTH_* variables of ENVIRONMENT. The netlist does not depend on the thread
# count.
synthesize = mkdir -p $(dir $(3)) && env THREADS=$(1) $(2) $(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $(3)

# Layout
# $(call layout,SCRIPT,THREADS,ENVIRONMENT,LOG) runs one OpenROAD script of
# the flow. The placer's seed stays at its default, so a rerun on the same
# inputs and thread count gives the same database.
layout = mkdir -p $(dir $(4)) && env THREADS=$(2) $(3) $(PNR_TOOL) -exit -no_init -no_splash -threads $(2) $(1) 2>&1 | tee $(4)

# Hold repair
# The place-and-route tool's hold repair also pads endpoints that already
# meet the margin, by up to 50 ps at FF on the top's buses. This option
# limits it to the endpoints that miss. The top's layout scripts pass
# HOLD_REPAIR_OPTIONS to repair_timing -hold.
HOLD_REPAIR_OPTIONS := -hold_missed_only
