# Ludhiana-RXA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: FORCE

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

# Libraries of one corner
# $(call corner_libs,SS) lists the LVT, RVT and SLVT views of that corner.
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIBS_SS := $(strip $(call corner_libs,SS))
export LIBS_FF := $(strip $(call corner_libs,FF))
export LIBS_TT := $(strip $(call corner_libs,TT))

# Cells kept out of the design
# DFFHQx4 has no scan twin, so flops map to DFFHQN and become SDFH after the
# floorplan. The small-drive cells crowd the pins.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# Sign-off SDC procedures
# The constraints source the port-budget procedures of sign-off from here.
SIGNOFF_SDC_DIR := /opt/signoff

# Kit settings that every stage stamp carries
KIT_SETTINGS = $(TECH_LEF) $(CELL_LEFS) $(LIBS_SS) $(LIBS_FF) $(DONT_USE)

# Run settings
LANE_THREADS := 6
CHECK_THREADS := 4
PYTHON := python3
OPENROAD := openroad
STA := sta

include tools/tools.mk
include tools/regress.mk

# Content stamps
# $(call stamp,FILE,INPUTS,SETTINGS) hashes the contents of the inputs, the
# settings and the tool versions, and rewrites FILE only when the hash
# changes. A stage that depends on FILE alone then reruns on a change of
# content, never on a date.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; echo '$(TOOL_VERSIONS)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

# Lane partition
LANE := build/rxa_lane
LANE_REPORTS := $(LANE)/reports
LANE_RTL := $(shell $(PYTHON) scripts/rtl_files.py rxa_lane)
LANE_SDC := constraints/rxa_lane.func.sdc
LANE_SDC_FILES := $(wildcard constraints/rxa_lane.*.sdc) $(SIGNOFF_SDC_DIR)/sdc.tcl
LANE_FLOW := flow/common/plan.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/rxa_lane/settings.tcl

LANE_SYNTH_ENV := SYNTH_TOP=rxa_lane SYNTH_RTL="$(LANE_RTL)" \
  SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_LIBS="$(LIBS_SS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_NETLIST=$(LANE)/1_synth.v SYNTH_STAGES=$(LANE)/synth_stages \
  SYNTH_REPORTS=$(LANE_REPORTS)

# The flow leaves scan_en free so that hold repair sees the shift paths.
LANE_LAYOUT_ENV := BUILD_DIR=$(LANE) REPORTS_DIR=$(LANE_REPORTS) \
  SDC=$(LANE_SDC) SDC_FREE_SCAN_ENABLE=1

.PHONY: all lane lane-synth lane-floorplan lane-pdn lane-place lane-abstract lane-image lane-check
all: lane lane-finish top top-finish handoff-check top-picture
lane: lane-synth lane-floorplan lane-pdn lane-place lane-abstract lane-image lane-check
lane-synth: $(LANE)/1_synth.v $(LANE_REPORTS)/cell_count.rpt
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb
lane-abstract: $(LANE)/abstract/rxa_lane.lef $(LANE)/abstract/rxa_lane_SS.lib $(LANE)/abstract/rxa_lane_FF.lib $(LANE)/abstract/rxa_lane_TT.lib
lane-image: $(LANE)/rxa_lane_place.png
lane-check: $(LANE_REPORTS)/check_floorplan.rpt $(LANE_REPORTS)/place_cell_count.rpt

# Synthesis
$(LANE)/stamps/synth: FORCE $(LANE_RTL) $(LANE_SDC_FILES) tools/synth.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_SYNTH_ENV))

$(LANE)/1_synth.v: $(LANE)/stamps/synth
	rm -rf $(LANE)/synth_stages
	$(call synthesize,$(LANE_THREADS),$(LANE_SYNTH_ENV),$(LANE)/logs/1_synth.log)

$(LANE)/stamps/count: FORCE $(LANE)/1_synth.v scripts/count_cells.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_SS))

$(LANE_REPORTS)/cell_count.rpt: $(LANE)/stamps/count
	$(PYTHON) scripts/count_cells.py --level rxa_lane --netlist $(LANE)/1_synth.v --libs "$(LIBS_SS)" --out $@

# Floorplan, pins and scan flops
$(LANE)/stamps/floorplan: FORCE $(LANE)/1_synth.v $(LANE_SDC_FILES) $(LANE_FLOW) flow/rxa_lane/floorplan.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_LAYOUT_ENV) $(LANE_THREADS) $(KIT_SETTINGS))

$(LANE)/2_floorplan.odb $(LANE)/2_floorplan.def &: $(LANE)/stamps/floorplan
	$(call layout,flow/rxa_lane/floorplan.tcl,$(LANE_THREADS),$(LANE_LAYOUT_ENV),$(LANE)/logs/2_floorplan.log)

# Power grid
$(LANE)/stamps/pdn: FORCE $(LANE)/2_floorplan.odb $(LANE_FLOW) flow/rxa_lane/pdn.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_LAYOUT_ENV) $(LANE_THREADS) $(KIT_SETTINGS))

$(LANE)/3_pdn.odb $(LANE)/3_pdn.def &: $(LANE)/stamps/pdn
	$(call layout,flow/rxa_lane/pdn.tcl,$(LANE_THREADS),$(LANE_LAYOUT_ENV),$(LANE)/logs/3_pdn.log)

# Placement
$(LANE)/stamps/place: FORCE $(LANE)/3_pdn.odb $(LANE_SDC_FILES) $(LANE_FLOW) flow/rxa_lane/place.tcl flow/common/spares.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_LAYOUT_ENV) $(LANE_THREADS) $(KIT_SETTINGS))

$(LANE)/4_place.odb $(LANE)/4_place.def $(LANE)/4_place.v &: $(LANE)/stamps/place
	$(call layout,flow/rxa_lane/place.tcl,$(LANE_THREADS),$(LANE_LAYOUT_ENV),$(LANE)/logs/4_place.log)

# Abstract for the top
# Each corner's timing view is written in a session of its own, from the
# constraints without the slow driving cell.
LANE_ABSTRACT_ENV := $(LANE_LAYOUT_ENV) SDC_TIMING_VIEWS=1 ABSTRACT_DIR=$(LANE)/abstract

$(LANE)/stamps/abstract: FORCE $(LANE)/4_place.odb $(LANE_SDC_FILES) $(LANE_FLOW) flow/rxa_lane/abstract.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_ABSTRACT_ENV) $(LANE_THREADS) $(KIT_SETTINGS))

$(LANE)/abstract/rxa_lane.lef $(LANE)/abstract/rxa_lane_SS.lib &: $(LANE)/stamps/abstract
	$(call layout,flow/rxa_lane/abstract.tcl,$(LANE_THREADS),$(LANE_ABSTRACT_ENV) CORNER=SS LIBS="$(LIBS_SS)",$(LANE)/logs/5_abstract_SS.log)

$(LANE)/abstract/rxa_lane_FF.lib: $(LANE)/stamps/abstract
	$(call layout,flow/rxa_lane/abstract.tcl,$(LANE_THREADS),$(LANE_ABSTRACT_ENV) CORNER=FF LIBS="$(LIBS_FF)",$(LANE)/logs/5_abstract_FF.log)

$(LANE)/abstract/rxa_lane_TT.lib: $(LANE)/stamps/abstract
	$(call layout,flow/rxa_lane/abstract.tcl,$(LANE_THREADS),$(LANE_ABSTRACT_ENV) CORNER=TT LIBS="$(LIBS_TT)",$(LANE)/logs/5_abstract_TT.log)

# Layout picture
$(LANE)/stamps/image: FORCE $(LANE)/4_place.def flow/rxa_lane/image.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(KIT_SETTINGS))

$(LANE)/rxa_lane_place.png: $(LANE)/stamps/image
	@mkdir -p $(LANE)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LANE)/4_place.def IMAGE_FILE=$(abspath $@) \
	  $(OPENROAD) -gui -exit -no_init -no_splash flow/rxa_lane/image.tcl 2>&1 | tee $(LANE)/logs/image.log

# Floorplan check
# $(call lane_check_env,DEF,REPORT) gives the check's environment.
lane_check_env = LEVEL=rxa_lane CHECK_DEF=$(1) CHECK_REPORT=$(2)

$(LANE)/stamps/check: FORCE $(LANE)/4_place.def $(LANE_FLOW) scripts/check_floorplan.tcl scripts/check_floorplan_rxa_lane.tcl scripts/count_cells.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(KIT_SETTINGS) $(PNR_TOOL))

$(LANE_REPORTS)/check_floorplan.rpt: $(LANE)/stamps/check
	$(call layout,scripts/check_floorplan.tcl,$(CHECK_THREADS),$(call lane_check_env,$(LANE)/4_place.def,$@),$(LANE)/logs/check_floorplan.log)

# Placed cell count
$(LANE_REPORTS)/place_cell_count.rpt: $(LANE)/stamps/check
	$(PYTHON) scripts/count_cells.py --level rxa_lane --def $(LANE)/4_place.def --libs "$(LIBS_SS)" --out $@

# Early sign-off on the placement
.PHONY: lane-early
lane-early: $(LANE)/4_place.def
	signoff run signoff/rxa_lane.toml --early $(LANE)/4_place.def --out $(LANE)/signoff_early -j $(LANE_THREADS)

# Checks on bad inputs
# Each check must fail on a copy of the lane's results with one fault: the
# core clock pin moved to M4, every cell of the netlist made SLVT, and the
# scan and spare faults of scripts/scan_faults.tcl, each listed with the
# checks that it must fail.
LANE_SCAN_FAULTS := break:scan_chains,scan_chain_members join:scan_chain_length \
  clock:scan_chain_clocks sync_end:scan_chain_ends flat_enable:scan_enable_tree \
  spare_group:spare_groups spare_loose:spare_spacing,spare_fixed,spare_ties \
  spare_clock:spare_clocks spare_order:spare_chain_ends

.PHONY: lane-selftest
lane-selftest: $(LANE)/4_place.def $(LANE)/1_synth.v scripts/scan_faults.tcl
	@mkdir -p $(LANE)/logs $(LANE_REPORTS)
	rm -f $(LANE_REPORTS)/selftest_*.rpt
	sed -e '/^ *- core_clk /,/;/s/LAYER M5/LAYER M4/' \
	  -e 's/( u_capture_fifo\.capture_valid\$$_DFF_P_ SE )//' \
	  -e 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) )/DIEAREA ( 0 0 ) ( \1 48060 )/' $(LANE)/4_place.def > $(LANE)/selftest_place.def
	if $(call layout,scripts/check_floorplan.tcl,$(CHECK_THREADS),\
	  $(call lane_check_env,$(LANE)/selftest_place.def,$(LANE_REPORTS)/selftest_floorplan.rpt),\
	  $(LANE)/logs/selftest_floorplan.log) > /dev/null; then \
	  echo "selftest: the floorplan check passed a pin on the wrong layer"; exit 1; fi
	grep -q "^FAIL pin_layers" $(LANE_REPORTS)/selftest_floorplan.rpt
	echo "selftest: the floorplan check failed the moved pin"
	grep -q "^FAIL scan_enable" $(LANE_REPORTS)/selftest_floorplan.rpt
	echo "selftest: the floorplan check failed the scan flop cut off scan_en"
	grep -q "^FAIL outline" $(LANE_REPORTS)/selftest_floorplan.rpt
	echo "selftest: the floorplan check failed the die two rows taller"
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(LANE)/1_synth.v > $(LANE)/selftest_synth.v
	if $(PYTHON) scripts/count_cells.py --level rxa_lane --netlist $(LANE)/selftest_synth.v --libs "$(LIBS_SS)" \
	  > $(LANE)/logs/selftest_count.log; then \
	  echo "selftest: the cell count passed an all-SLVT netlist"; exit 1; fi
	grep -q "SLVT share 100.0%" $(LANE)/logs/selftest_count.log
	echo "selftest: the cell count failed the all-SLVT netlist"
	for entry in $(LANE_SCAN_FAULTS); do \
	  fault=$${entry%%:*}; \
	  $(call layout,scripts/scan_faults.tcl,$(CHECK_THREADS),\
	    FAULT=$$fault CHECK_DEF=$(LANE)/4_place.def FAULT_DEF=$(LANE)/selftest_$$fault.def \
	    SCAN_CHAINS=$(LANE_REPORTS)/scan_chains.rpt,$(LANE)/logs/selftest_fault_$$fault.log) > /dev/null; \
	  if $(call layout,scripts/check_floorplan.tcl,$(CHECK_THREADS),\
	    $(call lane_check_env,$(LANE)/selftest_$$fault.def,$(LANE_REPORTS)/selftest_$$fault.rpt),\
	    $(LANE)/logs/selftest_$$fault.log) > /dev/null; then \
	    echo "selftest: the floorplan check passed the scan fault $$fault"; exit 1; fi; \
	  for item in $$(echo $${entry#*:} | tr , ' '); do \
	    grep -q "^FAIL $$item:" $(LANE_REPORTS)/selftest_$$fault.rpt \
	      || { echo "selftest: $$item passed the scan fault $$fault"; exit 1; }; \
	    echo "selftest: $$item failed the scan fault $$fault"; \
	  done; \
	done

include flow/rxa_lane/finish.mk
-include flow/ludhiana_rxa/top.mk
-include flow/ludhiana_rxa/finish.mk
-include flow/ludhiana_rxa/eco_route.mk

# Scan shift and reset runs
# scan-sim shifts a pattern through every chain of both placed netlists, and
# reset-sim runs the top's RTL from X through the shortest resets. Each also
# shows its check failing on a broken copy.
.PHONY: scan-sim reset-sim
scan-sim: $(LANE)/4_place.v $(TOP)/4_place.v tests/scan/run.py
	$(PYTHON) tests/scan/run.py

reset-sim:
	tests/reset/run.sh

# Sign-off command runs
# Each run gets its own folder, because a run empties its folder first.
SIGNOFF_OUT := build/signoff_runs
SIGNOFF_JOBS := 6
.PHONY: bench mutants early ci
bench:
	signoff run signoff/rxa_lane.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/rxa_lane_bench -j $(SIGNOFF_JOBS)
	signoff run signoff/ludhiana_rxa.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ludhiana_rxa_bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run signoff/rxa_lane.toml --only mutants --out $(SIGNOFF_OUT)/rxa_lane_mutants -j $(SIGNOFF_JOBS)
	signoff run signoff/ludhiana_rxa.toml --only mutants --out $(SIGNOFF_OUT)/ludhiana_rxa_mutants -j $(SIGNOFF_JOBS)

early: $(LANE)/4_place.def $(TOP)/4_place.def $(LANE_VIEWS)/rxa_lane_TT.lib
	signoff run signoff/rxa_lane.toml --early $(LANE)/4_place.def --out $(SIGNOFF_OUT)/rxa_lane_early -j $(SIGNOFF_JOBS)
	signoff run signoff/ludhiana_rxa.toml --early $(TOP)/4_place.def --out $(SIGNOFF_OUT)/ludhiana_rxa_early -j $(SIGNOFF_JOBS)

# Hold cells by class
# Each hold cell is traced forward through buffers to the cells that it
# feeds. HOLD_DEF names another routed top, and HOLD_ECO_CELLS the cell
# lists of its ECO, whose hold repair names its cells as the flow's does.
# The routed top is no prerequisite, so this never starts the layout.
HOLD_DEF ?= $(TOP)/6_final.def
HOLD_ECO_CELLS ?=
HOLD_REPORT ?= $(TOP_REPORTS)/hold_cells.rpt
.PHONY: hold-cells hold-cells-selftest
hold-cells:
	@mkdir -p $(dir $(HOLD_REPORT))
	$(PYTHON) scripts/hold_cells.py --def $(HOLD_DEF) $(addprefix --eco-cells ,$(HOLD_ECO_CELLS)) --out $(HOLD_REPORT)

# Check on bad inputs
# The count must give the case's classes, and fail on a missing layout and
# on a hold cell that is no buffer or delay cell.
HOLD_SELFTEST := build/hold_selftest
hold-cells-selftest: scripts/hold_cells.py tests/cases/hold_cells.def
	@mkdir -p $(HOLD_SELFTEST)
	$(PYTHON) scripts/hold_cells.py --def tests/cases/hold_cells.def --expect cb=1 --expect write_data=2 \
	  --expect band_data=1 --expect transit_data=1 --expect outputs=1 --expect mac_data=1 --expect eco=1 \
	  --expect rest=2 --expect all=10 > $(HOLD_SELFTEST)/case.log
	echo "selftest: the hold count gave the case's classes"
	if $(PYTHON) scripts/hold_cells.py --def $(HOLD_SELFTEST)/missing.def > $(HOLD_SELFTEST)/missing.log; then \
	  echo "selftest: the hold count passed a missing layout"; exit 1; fi
	grep -q "^hold_cells: FAIL cannot read" $(HOLD_SELFTEST)/missing.log
	echo "selftest: the hold count failed the missing layout"
	sed 's/- hold5 HB1xp67_ASAP7_75t_R/- hold5 AND2x2_ASAP7_75t_R/' tests/cases/hold_cells.def > $(HOLD_SELFTEST)/planted.def
	if $(PYTHON) scripts/hold_cells.py --def $(HOLD_SELFTEST)/planted.def > $(HOLD_SELFTEST)/planted.log; then \
	  echo "selftest: the hold count passed a hold cell that is no buffer"; exit 1; fi
	grep -q "^hold_cells: FAIL 1 cells with hold cell names are no buffer" $(HOLD_SELFTEST)/planted.log
	echo "selftest: the hold count failed the hold cell that is no buffer"

# Routed layout checks
# Every net of two or more pins must have wires, and every negative slack of
# the flow's final timing must stand in tb/pending.
ROUTED_LEFS_lane :=
ROUTED_LEFS_top = $(SRAM_LEF) $(LANE_VIEWS)/rxa_lane.lef
.PHONY: check-routed check-slack routed-selftest
check-routed: $(LANE)/6_final.def $(TOP)/6_final.def scripts/check_routed.tcl
	$(call layout,scripts/check_routed.tcl,$(CHECK_THREADS),\
	  CHECK_LEFS="$(ROUTED_LEFS_lane)" CHECK_DEF=$(LANE)/6_final.def,$(LANE)/logs/check_routed.log)
	$(call layout,scripts/check_routed.tcl,$(CHECK_THREADS),\
	  CHECK_LEFS="$(ROUTED_LEFS_top)" CHECK_DEF=$(TOP)/6_final.def,$(TOP)/logs/check_routed.log)

check-slack: $(LANE_REPORTS)/eco_timing.rpt $(TOP_REPORTS)/final_timing.rpt \
  scripts/check_slack.py tb/pending
	$(PYTHON) scripts/check_slack.py --level rxa_lane --summary $(LANE_REPORTS)/eco_timing.rpt --pending tb/pending
	$(PYTHON) scripts/check_slack.py --level ludhiana_rxa --summary $(TOP_REPORTS)/final_timing.rpt --pending tb/pending

# Checks on bad inputs
# The net check must fail on the partition's layout with the wires of one
# net taken off, and the slack gate on a summary with a hold miss that no
# pending row lists.
routed-selftest: $(LANE)/6_final.def scripts/check_routed.tcl scripts/check_slack.py
	$(PYTHON) tests/cases/unroute_net.py $(LANE)/6_final.def $(LANE)/selftest_unrouted.def
	if $(call layout,scripts/check_routed.tcl,$(CHECK_THREADS),\
	  CHECK_LEFS="$(ROUTED_LEFS_lane)" CHECK_DEF=$(LANE)/selftest_unrouted.def,$(LANE)/logs/selftest_routed.log) > /dev/null; then \
	  echo "selftest: the net check passed a net without wires"; exit 1; fi
	grep -q "^check_routed: 1 of" $(LANE)/logs/selftest_routed.log
	echo "selftest: the net check failed the net without wires"
	if $(PYTHON) scripts/check_slack.py --level ludhiana_rxa --summary tests/cases/slack_hold_miss.rpt \
	  --pending tests/cases/pending_empty > $(LANE)/logs/selftest_slack.log; then \
	  echo "selftest: the slack gate passed an unlisted hold miss"; exit 1; fi
	grep -q "^check_slack: FAIL 1 negative" $(LANE)/logs/selftest_slack.log
	echo "selftest: the slack gate failed the unlisted hold miss"
	if $(PYTHON) scripts/check_slack.py --level ludhiana_rxa --summary tests/cases/slack_hold_miss.rpt \
	  --pending tb/pending > $(LANE)/logs/selftest_slack_any.log; then \
	  echo "selftest: the slack gate took the open list's bare row for the hold miss"; exit 1; fi
	grep -q "^check_slack: FAIL 1 negative" $(LANE)/logs/selftest_slack_any.log
	echo "selftest: the slack gate failed the hold miss against the open list's bare row"

# Continuous integration: bench, both levels through detailed routing at full
# size with their equivalence proofs, early sign-off on the placed layouts,
# floorplan, net and slack checks, the scan shift and reset runs, then
# mutants.
ci: bench lane lane-finish lane-equiv top top-finish top-equiv check-routed check-slack \
  routed-selftest gated-share early scan-sim reset-sim mutants

# Power by unit
# The split reads a sign-off run's per-instance power and the routed netlist
# of the same layout. POWER_RUN and POWER_NETLIST point it at another run,
# such as a release build's.
POWER_RUN := $(SIGNOFF_OUT)/rxa_lane
POWER_NETLIST := $(LANE)/6_final.v
POWER_SPLIT = $(PYTHON) scripts/power_by_unit.py $(1) $(POWER_NETLIST) $(foreach lef,$(CELL_LEFS),--lef $(lef))
.PHONY: power-split power-selftest hunt-share
power-split: scripts/power_by_unit.py
	mkdir -p build/power
	$(call POWER_SPLIT,$(POWER_RUN)/power/instances.tsv) --report $(POWER_RUN)/report.json \
	  --csv build/power/power_by_unit.csv | tee build/power/power_by_unit.log

power-selftest: scripts/power_by_unit.py tests/cases/power_unknown_instance.tsv tests/cases/power_report_mismatch.json
	mkdir -p build/power
	cat $(POWER_RUN)/power/instances.tsv tests/cases/power_unknown_instance.tsv > build/power/selftest_instances.tsv
	if $(call POWER_SPLIT,build/power/selftest_instances.tsv) > build/power/selftest_unknown.log 2>&1; then \
	  echo "selftest: the power split passed an instance that is not in the netlist"; exit 1; fi
	grep -q "is not in the netlist and cannot be attributed" build/power/selftest_unknown.log
	echo "selftest: the power split failed the unknown instance"
	if $(call POWER_SPLIT,$(POWER_RUN)/power/instances.tsv) --report tests/cases/power_report_mismatch.json \
	  > build/power/selftest_mismatch.log 2>&1; then \
	  echo "selftest: the power split passed a total that differs from the report"; exit 1; fi
	grep -q "differs from the report's power_mw" build/power/selftest_mismatch.log
	echo "selftest: the power split failed the total that differs from the report"

hunt-share: tests/power/run.sh tests/power/hunt_share.sv
	tests/power/run.sh

# Sign-off
# Both levels are built from their sources to GDS, and the sign-off command
# runs whole on each in turn. The project's own figures follow. Every step
# runs, and the target fails at the end if any of them failed.
# SIGNOFF_FLAGS passes --release or --record on.
SIGNOFF_FLAGS :=
.PHONY: signoff
signoff: lane lane-finish lane-equiv top top-finish top-equiv check-routed check-slack \
  gated-share scan-sim handoff-check handoff-ports
	status=0; \
	signoff run signoff/rxa_lane.toml --out $(SIGNOFF_OUT)/rxa_lane -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ludhiana_rxa.toml --out $(SIGNOFF_OUT)/ludhiana_rxa -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) flat-timing clock-figures trunk-report || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed, see above"; fi; \
	exit $$status

-include tools/equiv.mk
-include flow/common/measure.mk
-include flow/common/handoff.mk
-include flow/common/trunk.mk
