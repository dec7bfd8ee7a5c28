# Flat timing and clock figures

# Both levels are timed flat in one session, the partition's netlist and
# parasitics once for each copy.
STA := sta
MEASURE_THREADS := 4
MEASURE_REPORTS := $(TOP_REPORTS)
MEASURE_LOGS := $(TOP)/logs
MEASURE_WORK := $(TOP)/measure_selftest
MEASURE_INPUTS := $(TOP)/6_final.v $(TOP)/6_final.spef $(LANE)/6_final.v $(LANE)/6_final.spef

# $(call measure_env,CORNER,MODE) gives the session's environment.
measure_env = CORNER=$(1) MODE=$(2) LIBS="$(LIBS_$(1)) $(SRAM_LIB)" \
  TOP_NETLIST=$(TOP)/6_final.v LANE_NETLIST=$(LANE)/6_final.v \
  TOP_SPEF=$(TOP)/6_final.spef LANE_SPEF=$(LANE)/6_final.spef \
  SDC=constraints/ludhiana_rxa.$(2).sdc

# $(call measure_run,SCRIPT,LOG) runs a script and shows its progress.
measure_run = $(STA) -threads $(MEASURE_THREADS) -no_splash -exit $(1) 2>&1 | tee $(2) \
  | grep -E '^(flat_timing|clock_figures|Error)'

# A report that records a failed check is kept, and the target then fails
# with the failed lines after every report is written.
.PHONY: flat-timing clock-figures measure-selftest

# Flat timing in both modes
# In shift mode the timer passes no rising edge through a regional gate whose
# SE pin is held at 1, because the ICG's fall arc from CLK to GCLK is then
# under a true when condition, (ENA)+(!ENA*SE), and OpenSTA turns off the
# unconditional CLK to GCLK arc beside it. The session therefore holds SE at 1
# on the scan flops rather than on the scan_en port, and leaves the gates' SE
# pins to the free scan_en.
FLAT_TIMING := $(foreach run,func_SS func_FF shift_SS shift_FF,$(MEASURE_REPORTS)/flat_$(run).rpt)
flat-timing: $(FLAT_TIMING)
	@if grep -H '^FAIL' $^; then echo "flat-timing: registers or gate enables left untimed"; exit 1; fi
	@echo "flat-timing: every register and gate enable timed"

$(MEASURE_REPORTS)/flat_%.rpt: $(MEASURE_INPUTS) $(TOP_SDC_FILES) scripts/flat_timing.tcl
	@mkdir -p $(MEASURE_REPORTS) $(MEASURE_LOGS)
	rm -f $@
	$(call measure_env,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*))) REPORT=$@ \
	  $(call measure_run,scripts/flat_timing.tcl,$(MEASURE_LOGS)/flat_$*.log) \
	  || grep -q '^FAIL' $@

# Clock figures at each corner
CLOCK_FIGURES := $(foreach corner,SS TT FF,$(MEASURE_REPORTS)/clock_figures_$(corner).rpt)
clock-figures: $(CLOCK_FIGURES)
	@if grep -H '^FAIL' $^; then echo "clock-figures: limits missed"; exit 1; fi
	@echo "clock-figures: every limit met"

$(MEASURE_REPORTS)/clock_figures_%.rpt: $(MEASURE_INPUTS) $(TOP_SDC_FILES) scripts/flat_timing.tcl scripts/clock_figures.tcl
	@mkdir -p $(MEASURE_REPORTS) $(MEASURE_LOGS)
	rm -f $@
	$(call measure_env,$*,func) REPORT=$@ \
	  $(call measure_run,scripts/clock_figures.tcl,$(MEASURE_LOGS)/clock_figures_$*.log) \
	  || grep -q '^FAIL' $@

# Checks on bad inputs
# Each script must fail at SS on a copy of the routed results with one
# fault: a partition cell of an unknown master, the partition's parasitics
# without their first net, lane 3 with its core_clk pin tied low, and a
# partition clock leaf buffer swapped for a delay cell, which must break the
# skew limit inside every copy. Flat timing must also fail shift constraints
# that hold the gates' SE pins at 1, the functional constraints in shift mode,
# functional constraints with a false path to port 1's gate enable, and that
# enable wired to scan_en in shift mode.
MEASURE_CASES := tests/cases/measure_shift_gates_held.sdc tests/cases/measure_gate_enable_false.sdc
measure-selftest: $(MEASURE_INPUTS) $(MEASURE_CASES) scripts/flat_timing.tcl scripts/clock_figures.tcl
	@mkdir -p $(MEASURE_WORK)
	sed 's/^ BUFx24_ASAP7_75t_SL clkbuf_0_core_clk / BUFx24_UNKNOWN clkbuf_0_core_clk /' \
	  $(LANE)/6_final.v > $(MEASURE_WORK)/lane_unknown.v
	grep -q BUFx24_UNKNOWN $(MEASURE_WORK)/lane_unknown.v
	if $(call measure_env,SS,func) LANE_NETLIST=$(MEASURE_WORK)/lane_unknown.v REPORT=$(MEASURE_WORK)/unknown.rpt \
	  $(call measure_run,scripts/flat_timing.tcl,$(MEASURE_WORK)/unknown.log); then \
	  echo "selftest: flat timing passed an unlinked cell"; exit 1; fi
	grep -q 'FAIL 8 unlinked instances' $(MEASURE_WORK)/unknown.log
	echo "selftest: flat timing failed the unlinked cell"
	awk '/^\*D_NET / && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(LANE)/6_final.spef > $(MEASURE_WORK)/lane_cut.spef
	if $(call measure_env,SS,func) LANE_SPEF=$(MEASURE_WORK)/lane_cut.spef REPORT=$(MEASURE_WORK)/cut.rpt \
	  $(call measure_run,scripts/flat_timing.tcl,$(MEASURE_WORK)/cut.log); then \
	  echo "selftest: flat timing passed a net without parasitics"; exit 1; fi
	grep -q 'FAIL 8 loaded drivers unannotated' $(MEASURE_WORK)/cut.log
	echo "selftest: flat timing failed the net without parasitics"
	sed -E "s/(rxa_lane u_lane3 \(\.core_clk\()[A-Za-z0-9_]+/\11'b0/" $(TOP)/6_final.v > $(MEASURE_WORK)/top_tied.v
	grep -q "u_lane3 (.core_clk(1'b0)" $(MEASURE_WORK)/top_tied.v
	if $(call measure_env,SS,func) TOP_NETLIST=$(MEASURE_WORK)/top_tied.v REPORT=$(MEASURE_WORK)/tied.rpt \
	  $(call measure_run,scripts/flat_timing.tcl,$(MEASURE_WORK)/tied.log); then \
	  echo "selftest: flat timing passed a partition copy without its clock"; exit 1; fi
	grep -q '^FAIL .* see no rising clock edge, first u_lane3/' $(MEASURE_WORK)/tied.rpt
	echo "selftest: flat timing failed the partition copy without its clock"
	sed 's/^ BUFx12f_ASAP7_75t_SL clkbuf_leaf_0_core_clk / HB1xp67_ASAP7_75t_R clkbuf_leaf_0_core_clk /' \
	  $(LANE)/6_final.v > $(MEASURE_WORK)/lane_delay.v
	grep -q 'HB1xp67_ASAP7_75t_R clkbuf_leaf_0_core_clk' $(MEASURE_WORK)/lane_delay.v
	if $(call measure_env,SS,func) LANE_NETLIST=$(MEASURE_WORK)/lane_delay.v REPORT=$(MEASURE_WORK)/delay.rpt \
	  $(call measure_run,scripts/clock_figures.tcl,$(MEASURE_WORK)/delay.log); then \
	  echo "selftest: the clock figures passed a delay cell in a clock leaf"; exit 1; fi
	test $$(grep -c '^FAIL core_clk skew in u_lane' $(MEASURE_WORK)/delay.rpt) -eq 8
	echo "selftest: the clock figures failed the delay cell in every copy"
	if $(call measure_env,SS,shift) SDC=tests/cases/measure_shift_gates_held.sdc REPORT=$(MEASURE_WORK)/held.rpt \
	  $(call measure_run,scripts/flat_timing.tcl,$(MEASURE_WORK)/held.log); then \
	  echo "selftest: flat timing passed gates held open in shift mode"; exit 1; fi
	grep -q '^FAIL .* see no rising clock edge' $(MEASURE_WORK)/held.rpt
	echo "selftest: flat timing failed the gates held open in shift mode"
	if $(call measure_env,SS,shift) SDC=constraints/ludhiana_rxa.func.sdc REPORT=$(MEASURE_WORK)/func_as_shift.rpt \
	  $(call measure_run,scripts/flat_timing.tcl,$(MEASURE_WORK)/func_as_shift.log); then \
	  echo "selftest: flat timing passed shift mode with scan_en at 0"; exit 1; fi
	grep -q 'FAIL the shift constraints set no case value of 1 on scan_en' $(MEASURE_WORK)/func_as_shift.log
	echo "selftest: flat timing failed shift mode with scan_en at 0"
	if $(call measure_env,SS,func) SDC=tests/cases/measure_gate_enable_false.sdc REPORT=$(MEASURE_WORK)/enable_false.rpt \
	  $(call measure_run,scripts/flat_timing.tcl,$(MEASURE_WORK)/enable_false.log); then \
	  echo "selftest: flat timing passed a gate enable without checks"; exit 1; fi
	grep -q '^FAIL 2 of [0-9]* clock gate enable checks untimed, first u_cg_port1.u_icg/ENA' $(MEASURE_WORK)/enable_false.rpt
	grep -q '^PASS every one of .* register clock pins sees a rising clock edge' $(MEASURE_WORK)/enable_false.rpt
	echo "selftest: flat timing failed the gate enable without checks"
	sed -E 's/(\\u_cg_port1\.u_icg +\(\.ENA\()[A-Za-z0-9_]+/\1scan_en/' $(TOP)/6_final.v > $(MEASURE_WORK)/top_enable.v
	grep -q 'u_cg_port1.u_icg  (.ENA(scan_en)' $(MEASURE_WORK)/top_enable.v
	if $(call measure_env,SS,shift) TOP_NETLIST=$(MEASURE_WORK)/top_enable.v REPORT=$(MEASURE_WORK)/enable_shift.rpt \
	  $(call measure_run,scripts/flat_timing.tcl,$(MEASURE_WORK)/enable_shift.log); then \
	  echo "selftest: flat timing passed scan_en at a gate enable in shift mode"; exit 1; fi
	grep -q 'FAIL scan_en reaches 1 pins other than .*, first u_cg_port1.u_icg/ENA' $(MEASURE_WORK)/enable_shift.log
	echo "selftest: flat timing failed scan_en at a gate enable in shift mode"
