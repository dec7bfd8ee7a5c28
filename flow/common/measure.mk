# Flat timing and clock figures

# Both levels are timed flat in one session of the place-and-route tool, the
# partition's netlist and parasitics once for each copy. The session reads
# the top's hand-off constraints of the mode and corner, whose port delays
# count from the clock ports with the mean latency that their head states.
# The ports are then timed against exactly the figures that the chip is
# given.
# MEASURE_TOP, MEASURE_LANE and MEASURE_HANDOFF point the figures at other
# routed levels and their hand-off, such as those of revision 2.1.
MEASURE_THREADS := 4
MEASURE_TOP := $(TOP)
MEASURE_LANE := $(LANE)
MEASURE_HANDOFF = $(HANDOFF)
MEASURE_REPORTS := $(MEASURE_TOP)/reports
MEASURE_LOGS := $(MEASURE_TOP)/logs
MEASURE_WORK := $(MEASURE_TOP)/measure_selftest
MEASURE_INPUTS := $(MEASURE_TOP)/6_final.v $(MEASURE_TOP)/6_final.spef $(MEASURE_LANE)/6_final.v $(MEASURE_LANE)/6_final.spef
measure_sdc = $(MEASURE_HANDOFF)/ludhiana_rxa/sdc/ludhiana_rxa.$(1).$(2).sdc

# $(call measure_env,CORNER,MODE) gives the session's environment.
measure_env = CORNER=$(1) MODE=$(2) LIBS="$(LIBS_$(1)) $(SRAM_LIB)" \
  TOP_NETLIST=$(MEASURE_TOP)/6_final.v LANE_NETLIST=$(MEASURE_LANE)/6_final.v \
  TOP_SPEF=$(MEASURE_TOP)/6_final.spef LANE_SPEF=$(MEASURE_LANE)/6_final.spef \
  SDC=$(call measure_sdc,$(2),$(1)) HANDOFF_SDC=$(call measure_sdc,$(2),$(1))

# $(call measure_run,SCRIPT,ENVIRONMENT,LOG) runs a script and shows its
# progress.
measure_run = $(call layout,$(1),$(MEASURE_THREADS),$(2),$(3)) \
  | grep -E '^(flat_timing|clock_figures|Error|\[ERROR)'

# A report that records a failed check is kept, and the target then fails
# with the failed lines after every report is written. The hand-off
# constraints are named in handoff.mk, which is read after this file, so the
# prerequisites below are expanded a second time.
.PHONY: flat-timing clock-figures measure-selftest
.SECONDEXPANSION:

# Flat timing in both modes
# In shift mode OpenSTA passes no rising edge through a regional gate whose
# SE pin is held at 1, because the ICG's fall arc from CLK to GCLK is then
# under a true when condition, (ENA)+(!ENA*SE), and it turns off the
# unconditional CLK to GCLK arc beside it. The place-and-route tool keeps
# that arc. The hand-off shift constraints hold SE at 1 on the top's scan
# flops rather than on the scan_en port, and the session holds it on the
# scan flops of each partition copy too, so that the gates' SE pins follow
# the free scan_en and both timers read the same constraints alike.
FLAT_TIMING := $(foreach run,func_SS func_FF shift_SS shift_FF,$(MEASURE_REPORTS)/flat_$(run).rpt)
flat-timing: $(FLAT_TIMING)
	@if grep -H '^FAIL' $^; then echo "flat-timing: negative slack, untimed registers or gate enables, or budgets off the stated latencies"; exit 1; fi
	@echo "flat-timing: every register and gate enable timed, no negative slack, budgets on the stated latencies"

$(MEASURE_REPORTS)/flat_%.rpt: $(MEASURE_INPUTS) $$(call measure_sdc,$$(firstword $$(subst _, ,$$*)),$$(lastword $$(subst _, ,$$*))) \
  scripts/flat_timing.tcl
	@mkdir -p $(MEASURE_REPORTS) $(MEASURE_LOGS)
	rm -f $@
	$(call measure_run,scripts/flat_timing.tcl,$(call measure_env,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*))) REPORT=$@,$(MEASURE_LOGS)/flat_$*.log) \
	  || grep -q '^FAIL' $@

# Clock figures at each corner
CLOCK_FIGURES := $(foreach corner,SS TT FF,$(MEASURE_REPORTS)/clock_figures_$(corner).rpt)
clock-figures: $(CLOCK_FIGURES)
	@if grep -H '^FAIL' $^; then echo "clock-figures: limits missed"; exit 1; fi
	@echo "clock-figures: every limit met"

$(MEASURE_REPORTS)/clock_figures_%.rpt: $(MEASURE_INPUTS) $$(call measure_sdc,func,$$*) scripts/flat_timing.tcl scripts/clock_figures.tcl
	@mkdir -p $(MEASURE_REPORTS) $(MEASURE_LOGS)
	rm -f $@
	$(call measure_run,scripts/clock_figures.tcl,$(call measure_env,$*,func) REPORT=$@,$(MEASURE_LOGS)/clock_figures_$*.log) \
	  || grep -q '^FAIL' $@

# Checks on bad inputs
# Each script must fail at SS on a copy of the routed results with one
# fault: a partition cell of an unknown master, the partition's parasitics
# without their first net, lane 3 with its core_clk pin tied low, and a
# partition clock leaf buffer swapped for a delay cell, which must break the
# skew limit inside every copy. Flat timing must also fail shift constraints
# that close lane 3's regional gate, the functional constraints in shift mode,
# functional constraints with a false path to port 1's gate enable, and that
# enable wired to scan_en in shift mode. The cases in tests/cases are added
# to a copy of the hand-off constraints. Flat timing must fail on slack and
# on the stated latency with a copy of the functional hand-off constraints
# at SS in which mac0_data[0] keeps 700 of the 709 ps outside, cw0_data[0]
# must hold 1 ns past the edge, and core_clk's latency is stated 10 ps late.
# It must also fail the shift constraints of the source, whose port delays
# name a reference pin, and the hand-off shift constraints with SE left free
# on one of the top's scan flops.
MEASURE_CASES := tests/cases/measure_shift_gate_closed.sdc tests/cases/measure_gate_enable_false.sdc
measure-selftest: $(MEASURE_INPUTS) $(MEASURE_CASES) $$(call measure_sdc,func,SS) $$(call measure_sdc,shift,SS) \
  scripts/flat_timing.tcl scripts/clock_figures.tcl
	@mkdir -p $(MEASURE_WORK)
	sed 's/^ BUFx24_ASAP7_75t_SL clkbuf_0_core_clk / BUFx24_UNKNOWN clkbuf_0_core_clk /' \
	  $(LANE)/6_final.v > $(MEASURE_WORK)/lane_unknown.v
	grep -q BUFx24_UNKNOWN $(MEASURE_WORK)/lane_unknown.v
	if $(call measure_run,scripts/flat_timing.tcl,$(call measure_env,SS,func) LANE_NETLIST=$(MEASURE_WORK)/lane_unknown.v \
	  REPORT=$(MEASURE_WORK)/unknown.rpt,$(MEASURE_WORK)/unknown.log); then \
	  echo "selftest: flat timing passed an unlinked cell"; exit 1; fi
	grep -q 'FAIL 8 unlinked instances' $(MEASURE_WORK)/unknown.log
	echo "selftest: flat timing failed the unlinked cell"
	awk '/^\*D_NET / && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(LANE)/6_final.spef > $(MEASURE_WORK)/lane_cut.spef
	if $(call measure_run,scripts/flat_timing.tcl,$(call measure_env,SS,func) LANE_SPEF=$(MEASURE_WORK)/lane_cut.spef \
	  REPORT=$(MEASURE_WORK)/cut.rpt,$(MEASURE_WORK)/cut.log); then \
	  echo "selftest: flat timing passed a net without parasitics"; exit 1; fi
	grep -q 'FAIL 8 loaded drivers unannotated' $(MEASURE_WORK)/cut.log
	echo "selftest: flat timing failed the net without parasitics"
	sed -E "s/(rxa_lane u_lane3 \(\.core_clk\()[A-Za-z0-9_]+/\11'b0/" $(TOP)/6_final.v > $(MEASURE_WORK)/top_tied.v
	grep -q "u_lane3 (.core_clk(1'b0)" $(MEASURE_WORK)/top_tied.v
	if $(call measure_run,scripts/flat_timing.tcl,$(call measure_env,SS,func) TOP_NETLIST=$(MEASURE_WORK)/top_tied.v \
	  REPORT=$(MEASURE_WORK)/tied.rpt,$(MEASURE_WORK)/tied.log); then \
	  echo "selftest: flat timing passed a partition copy without its clock"; exit 1; fi
	grep -q '^FAIL .* see no rising clock edge, first u_lane3/' $(MEASURE_WORK)/tied.rpt
	echo "selftest: flat timing failed the partition copy without its clock"
	sed 's/^ BUFx12f_ASAP7_75t_SL clkbuf_leaf_0_core_clk / HB1xp67_ASAP7_75t_R clkbuf_leaf_0_core_clk /' \
	  $(LANE)/6_final.v > $(MEASURE_WORK)/lane_delay.v
	grep -q 'HB1xp67_ASAP7_75t_R clkbuf_leaf_0_core_clk' $(MEASURE_WORK)/lane_delay.v
	if $(call measure_run,scripts/clock_figures.tcl,$(call measure_env,SS,func) LANE_NETLIST=$(MEASURE_WORK)/lane_delay.v \
	  REPORT=$(MEASURE_WORK)/delay.rpt,$(MEASURE_WORK)/delay.log); then \
	  echo "selftest: the clock figures passed a delay cell in a clock leaf"; exit 1; fi
	test $$(grep -c '^FAIL core_clk skew in u_lane' $(MEASURE_WORK)/delay.rpt) -eq 8
	echo "selftest: the clock figures failed the delay cell in every copy"
	cat $(call measure_sdc,shift,SS) tests/cases/measure_shift_gate_closed.sdc > $(MEASURE_WORK)/shift_gate_closed.sdc
	if $(call measure_run,scripts/flat_timing.tcl,$(call measure_env,SS,shift) SDC=$(MEASURE_WORK)/shift_gate_closed.sdc \
	  REPORT=$(MEASURE_WORK)/closed.rpt,$(MEASURE_WORK)/closed.log); then \
	  echo "selftest: flat timing passed a closed gate in shift mode"; exit 1; fi
	grep -q '^FAIL [0-9]* of [0-9]* register clock pins see no rising clock edge, first u_lane3/' $(MEASURE_WORK)/closed.rpt
	echo "selftest: flat timing failed the closed gate in shift mode"
	if $(call measure_run,scripts/flat_timing.tcl,$(call measure_env,SS,shift) SDC=$(call measure_sdc,func,SS) \
	  HANDOFF_SDC=$(call measure_sdc,func,SS) REPORT=$(MEASURE_WORK)/func_as_shift.rpt,$(MEASURE_WORK)/func_as_shift.log); then \
	  echo "selftest: flat timing passed shift mode with scan_en at 0"; exit 1; fi
	grep -q 'FAIL the shift constraints hold scan_en at 0 on the port, not on the scan flops' $(MEASURE_WORK)/func_as_shift.log
	echo "selftest: flat timing failed shift mode with scan_en at 0"
	cat $(call measure_sdc,func,SS) tests/cases/measure_gate_enable_false.sdc > $(MEASURE_WORK)/gate_enable_false.sdc
	if $(call measure_run,scripts/flat_timing.tcl,$(call measure_env,SS,func) SDC=$(MEASURE_WORK)/gate_enable_false.sdc \
	  REPORT=$(MEASURE_WORK)/enable_false.rpt,$(MEASURE_WORK)/enable_false.log); then \
	  echo "selftest: flat timing passed a gate enable without checks"; exit 1; fi
	grep -q '^FAIL 2 of [0-9]* clock gate enable checks untimed, first u_cg_port1.u_icg/ENA' $(MEASURE_WORK)/enable_false.rpt
	grep -q '^PASS every one of .* register clock pins sees a rising clock edge' $(MEASURE_WORK)/enable_false.rpt
	echo "selftest: flat timing failed the gate enable without checks"
	sed -E 's/(\\u_cg_port1\.u_icg +\(\.ENA\()[A-Za-z0-9_]+/\1scan_en/' $(TOP)/6_final.v > $(MEASURE_WORK)/top_enable.v
	grep -q 'u_cg_port1.u_icg  (.ENA(scan_en)' $(MEASURE_WORK)/top_enable.v
	if $(call measure_run,scripts/flat_timing.tcl,$(call measure_env,SS,shift) TOP_NETLIST=$(MEASURE_WORK)/top_enable.v \
	  REPORT=$(MEASURE_WORK)/enable_shift.rpt,$(MEASURE_WORK)/enable_shift.log); then \
	  echo "selftest: flat timing passed scan_en at a gate enable in shift mode"; exit 1; fi
	grep -q 'FAIL scan_en reaches 1 pins other than .*, first u_cg_port1.u_icg/ENA' $(MEASURE_WORK)/enable_shift.log
	echo "selftest: flat timing failed scan_en at a gate enable in shift mode"
	sed -E -e '/\[get_ports \{mac0_data\[0\]\}\]$$/ s/^set_output_delay -?[0-9.]+ (.* -max )/set_output_delay 700.0000 \1/' \
	  -e '/\[get_ports \{cw0_data\[0\]\}\]$$/ s/^set_output_delay -?[0-9.]+ (.* -min )/set_output_delay -1000.0000 \1/' \
	  $(call measure_sdc,func,SS) | awk '/^# core_clk +SS +[-0-9.]+ +[0-9]+$$/ { $$4 = sprintf("%.1f", $$4 + 10); moved++ } \
	    { print } END { exit !(moved == 1) }' > $(MEASURE_WORK)/budgets_tight.sdc
	grep -q '^set_output_delay 700.0000 .*mac0_data\[0\]' $(MEASURE_WORK)/budgets_tight.sdc
	grep -q '^set_output_delay -1000.0000 .*cw0_data\[0\]' $(MEASURE_WORK)/budgets_tight.sdc
	if $(call measure_run,scripts/flat_timing.tcl,$(call measure_env,SS,func) SDC=$(MEASURE_WORK)/budgets_tight.sdc \
	  HANDOFF_SDC=$(MEASURE_WORK)/budgets_tight.sdc REPORT=$(MEASURE_WORK)/budgets_tight.rpt,$(MEASURE_WORK)/budgets_tight.log); then \
	  echo "selftest: flat timing passed a negative slack"; exit 1; fi
	grep '^FAIL setup slack .*, 1 endpoints below 0 ps, worst from .* to mac0_data\[0\]$$' $(MEASURE_WORK)/budgets_tight.rpt
	grep '^FAIL hold slack .*, 1 endpoints below 0 ps, worst from .* to cw0_data\[0\]$$' $(MEASURE_WORK)/budgets_tight.rpt
	echo "selftest: flat timing failed the setup miss at mac0_data[0] and the hold miss at cw0_data[0]"
	grep '^FAIL 1 clocks off the stated latency, first core_clk states .* ps, but the flat mean over ' \
	  $(MEASURE_WORK)/budgets_tight.rpt
	echo "selftest: flat timing failed the core_clk latency stated 10 ps late"
	if $(call measure_run,scripts/flat_timing.tcl,$(call measure_env,FF,shift) SDC=constraints/ludhiana_rxa.shift.sdc \
	  REPORT=$(MEASURE_WORK)/source_shift.rpt,$(MEASURE_WORK)/source_shift.log); then \
	  echo "selftest: flat timing passed port budgets from a reference pin"; exit 1; fi
	grep '^FAIL 1 clocks off the stated latency, first scan_clk has port delays from .*, not from its port' $(MEASURE_WORK)/source_shift.rpt
	echo "selftest: flat timing failed the port budgets from a reference pin"
	awk '/^set_case_analysis 1 \[get_pins \{.*\/SE\}\]$$/ && !cut { cut = 1; next } { print } END { exit !cut }' \
	  $(call measure_sdc,shift,SS) > $(MEASURE_WORK)/shift_enable_free.sdc
	if $(call measure_run,scripts/flat_timing.tcl,$(call measure_env,SS,shift) SDC=$(MEASURE_WORK)/shift_enable_free.sdc \
	  HANDOFF_SDC=$(MEASURE_WORK)/shift_enable_free.sdc REPORT=$(MEASURE_WORK)/enable_free.rpt,$(MEASURE_WORK)/enable_free.log); then \
	  echo "selftest: flat timing passed a scan flop with SE left free"; exit 1; fi
	grep '^FAIL the shift constraints hold SE at 1 on [0-9]* scan flops of the top, 1 left free, first ' $(MEASURE_WORK)/enable_free.rpt
	echo "selftest: flat timing failed the scan flop with SE left free"
