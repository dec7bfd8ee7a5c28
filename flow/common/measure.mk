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
# Shift mode is not timed flat. With scan_en held at 1 the timer passes no
# rising edge through a regional gate, so every register behind one would be
# left untimed; the sign-off command times shift at each level.
FLAT_TIMING := $(foreach run,func_SS func_FF,$(MEASURE_REPORTS)/flat_$(run).rpt)
flat-timing: $(FLAT_TIMING)
	@if grep -H '^FAIL' $^; then echo "flat-timing: registers left untimed"; exit 1; fi
	@echo "flat-timing: every register timed"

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
# skew limit inside every copy.
measure-selftest: $(MEASURE_INPUTS) scripts/flat_timing.tcl scripts/clock_figures.tcl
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
