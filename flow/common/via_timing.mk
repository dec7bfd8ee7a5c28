# Timing of revision 2.1 with via resistance

# Each ECO level is extracted again by OpenROAD with the kit's via
# resistance set on the cut layers, and timed in both modes at SS and FF.
# The results are for reading only. No stage of the layout or the views
# takes them. VIA_LANE_ECO and VIA_TOP_ECO name the ECO folders to read, and
# VIA_HANDOFF_SDC the folder of the top's hand-off constraints for flat
# timing.
VIA_TIMING := build/via_timing
VIA_THREADS := 4
VIA_LANE_ECO ?= $(LANE_ECO)
VIA_TOP_ECO ?= $(TOP_ECO)
VIA_HANDOFF_SDC ?= $(HANDOFF_ECO)/ludhiana_rxa/sdc

# $(call via_run,SCRIPT,ENVIRONMENT,LOG[,PROGRAM]) runs a script in
# OpenROAD or PROGRAM and shows its progress.
via_run = ( mkdir -p $(dir $(3)); env THREADS=$(VIA_THREADS) $(2) \
  $(or $(4),$(OPENROAD)) -exit -no_init -no_splash -threads $(VIA_THREADS) $(1) > $(3) 2>&1 && status=0 || status=$$?; \
  grep -E '^(via_timing|eco_timing|flat_timing|lane|timing|Error|\[ERROR)' $(3) || true; exit $$status )

# Timer of the timing sessions
# The extraction is OpenROAD's, and both modes are timed by the flow's own
# timer, so that a difference from the flow's reading is the extraction's
# alone. OpenROAD reads a second mode's constraints only with modes and
# scenes of its own, and OpenSTA then finds no clock of the other mode in
# the sign-off procedures that the constraints call.
VIA_TIMER ?= $(PNR_TOOL)

# Level sessions
VIA_ENV_rxa_lane = VIA_LEVEL=rxa_lane VIA_DEF=$(VIA_LANE_ECO)/6_final.def VIA_LEFS= \
  VIA_NETS=$(VIA_LANE_ECO)/5_spare_nets.txt VIA_LIBS_SS= VIA_LIBS_FF= \
  SDC=$(LANE_SDC) SHIFT_SDC=constraints/rxa_lane.shift.sdc SDC_FREE_SCAN_ENABLE=1
VIA_ENV_ludhiana_rxa = VIA_LEVEL=ludhiana_rxa VIA_DEF=$(VIA_TOP_ECO)/6_final.def \
  VIA_LEFS="$(SRAM_LEF) $(VIA_LANE_ECO)/views/rxa_lane.lef" VIA_NETS=$(VIA_TOP_ECO)/5_spare_nets.txt \
  VIA_LIBS_SS="$(SRAM_LIB) $(VIA_LANE_ECO)/views/rxa_lane_SS.lib" \
  VIA_LIBS_FF="$(SRAM_LIB) $(VIA_LANE_ECO)/views/rxa_lane_FF.lib" \
  SDC=$(TOP_SDC) SHIFT_SDC=constraints/ludhiana_rxa.shift.sdc SDC_FREE_SCAN_ENABLE=1
VIA_SCRIPTS := scripts/via_timing.tcl flow/common/timing.tcl flow/common/eco_timing.tcl \
  flow/rxa_lane/settings.tcl flow/ludhiana_rxa/settings.tcl flow/common/plan.tcl

# Flow folder of each level
via_eco = $(if $(filter rxa_lane,$(1)),$(VIA_LANE_ECO),$(VIA_TOP_ECO))

.PHONY: eco-via-timing eco-via-selftest
.PRECIOUS: $(VIA_TIMING)/%/6_final.spef $(VIA_TIMING)/%/6_final_novia.spef

# The layouts are no prerequisites, so that this never starts the layout
# flow, and the extraction reruns on every call. The flow's own extraction
# is timed in the same session script, to part the timer's share of a
# difference from the extraction's.
$(VIA_TIMING)/%/6_final.spef $(VIA_TIMING)/%/6_final_novia.spef: FORCE $(VIA_SCRIPTS)
	$(call via_run,scripts/via_timing.tcl,$(VIA_ENV_$*) VIA_STEP=extract VIA_OUT=$(VIA_TIMING)/$*,$(VIA_TIMING)/logs/$*_extract.log)

$(VIA_TIMING)/%/changed_nets.rpt: $(VIA_TIMING)/%/6_final.spef $(wildcard constraints/*.sdc)
	rm -f $@
	$(call via_run,scripts/via_timing.tcl,$(VIA_ENV_$*) VIA_STEP=time VIA_OUT=$(VIA_TIMING)/$*,$(VIA_TIMING)/logs/$*_time.log,$(VIA_TIMER))

$(VIA_TIMING)/flow_spef/%/changed_nets.rpt: FORCE $(VIA_SCRIPTS)
	rm -f $@
	$(call via_run,scripts/via_timing.tcl,$(VIA_ENV_$*) VIA_STEP=time VIA_OUT=$(VIA_TIMING)/flow_spef/$* \
	  VIA_SPEF=$(call via_eco,$*)/6_final.spef,$(VIA_TIMING)/logs/flow_spef_$*_time.log,$(VIA_TIMER))

# The same session on sign-off's own extraction
# A sign-off run of the ECO level leaves its SPEF (one for both corners,
# from one set of rules) under its parasitics folder. SIGNOFF_SPEF_RUN names
# the run folder of each level.
SIGNOFF_SPEF_RUN ?= $(SIGNOFF_OUT)
.PHONY: eco-signoff-spef-timing
eco-signoff-spef-timing: $(VIA_TIMING)/signoff_spef/rxa_lane/changed_nets.rpt $(VIA_TIMING)/signoff_spef/ludhiana_rxa/changed_nets.rpt
	@for level in rxa_lane ludhiana_rxa; do \
	  echo "eco-signoff-spef-timing: $$level: $$(tail -1 $(VIA_TIMING)/signoff_spef/$$level/changed_nets.rpt)"; done

$(VIA_TIMING)/signoff_spef/%/changed_nets.rpt: FORCE $(VIA_SCRIPTS)
	rm -f $@
	test -s $(SIGNOFF_SPEF_RUN)/$*_eco/parasitics/SS.spef
	$(call via_run,scripts/via_timing.tcl,$(VIA_ENV_$*) VIA_STEP=time VIA_OUT=$(VIA_TIMING)/signoff_spef/$* \
	  VIA_SPEF=$(SIGNOFF_SPEF_RUN)/$*_eco/parasitics/SS.spef,$(VIA_TIMING)/logs/signoff_spef_$*_time.log,$(VIA_TIMER))

# Resistance of the changed nets in the three extractions
$(VIA_TIMING)/%/resistance.rpt: $(VIA_TIMING)/%/6_final.spef scripts/spef_resistance.py
	$(PYTHON) scripts/spef_resistance.py --flow $(call via_eco,$*)/6_final.spef \
	  --without $(VIA_TIMING)/$*/6_final_novia.spef --with $(VIA_TIMING)/$*/6_final.spef \
	  --nets $(call via_eco,$*)/5_spare_nets.txt > $@.new
	mv $@.new $@
	tail -2 $@

# Flat timing of the ECO'd top on both readings
# The via reading takes both levels' extractions with vias, and the flow
# reading the flow's own. Each report that records a failed check is kept.
via_flat_spef = $(if $(filter via,$(1)),$(VIA_TIMING)/$(2)/6_final.spef,$(call via_eco,$(2))/6_final.spef)
via_flat_env = CORNER=$(3) MODE=$(2) LIBS="$(LIBS_$(3)) $(SRAM_LIB)" \
  TOP_NETLIST=$(VIA_TOP_ECO)/6_final.v LANE_NETLIST=$(VIA_LANE_ECO)/6_final.v \
  TOP_SPEF=$(call via_flat_spef,$(1),ludhiana_rxa) LANE_SPEF=$(call via_flat_spef,$(1),rxa_lane) \
  SDC=$(VIA_HANDOFF_SDC)/ludhiana_rxa.$(2).$(3).sdc HANDOFF_SDC=$(VIA_HANDOFF_SDC)/ludhiana_rxa.$(2).$(3).sdc

VIA_FLAT := $(foreach reading,via flow,$(foreach run,func_SS func_FF shift_SS shift_FF,$(VIA_TIMING)/flat/$(reading)_$(run).rpt))

$(VIA_TIMING)/flat/via_%.rpt: $(VIA_TIMING)/rxa_lane/6_final.spef $(VIA_TIMING)/ludhiana_rxa/6_final.spef scripts/flat_timing.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	$(call via_run,scripts/flat_timing.tcl,$(call via_flat_env,via,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*))) \
	  REPORT=$@,$(VIA_TIMING)/logs/flat_via_$*.log,$(VIA_TIMER)) || grep -q '^FAIL' $@

$(VIA_TIMING)/flat/flow_%.rpt: FORCE scripts/flat_timing.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	$(call via_run,scripts/flat_timing.tcl,$(call via_flat_env,flow,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*))) \
	  REPORT=$@,$(VIA_TIMING)/logs/flat_flow_$*.log,$(VIA_TIMER)) || grep -q '^FAIL' $@

# Summary of both levels and the flat runs
VIA_REPORTS := $(foreach level,rxa_lane ludhiana_rxa,$(VIA_TIMING)/$(level)/changed_nets.rpt \
  $(VIA_TIMING)/$(level)/resistance.rpt $(VIA_TIMING)/flow_spef/$(level)/changed_nets.rpt)
eco-via-timing: $(VIA_REPORTS) $(VIA_FLAT)
	@for level in rxa_lane ludhiana_rxa; do \
	  eco=$(VIA_TOP_ECO); [ $$level = rxa_lane ] && eco=$(VIA_LANE_ECO); \
	  echo "eco-via-timing: $$level, flow reading: $$(tail -1 $$eco/reports/changed_nets.rpt)"; \
	  test -s $(VIA_TIMING)/$$level/scenes.rpt || { echo "eco-via-timing: FAIL no scene report of $$level"; exit 1; }; \
	  echo "eco-via-timing: $$level, vias: $$(tail -1 $(VIA_TIMING)/$$level/changed_nets.rpt)"; \
	done
	@for report in $(VIA_FLAT); do \
	  grep -q '^check' $$report || { echo "eco-via-timing: FAIL no slack table in $$report"; exit 1; }; \
	  echo "eco-via-timing: $$(basename $$report .rpt): $$(grep -E '^(setup|hold) ' $$report | tr -s ' ' | paste -sd ';')"; \
	done
	@if grep -H '^FAIL' $(VIA_FLAT); then echo "eco-via-timing: flat timing failed a check, see above"; exit 1; fi
	@echo "eco-via-timing: both levels and the flat top timed on both readings"

# Checks on bad inputs
# The session must fail on a missing layout, and the resistance check on an
# extraction without vias given as the one with them.
VIA_SELFTEST := $(VIA_TIMING)/selftest
eco-via-selftest: $(VIA_TIMING)/rxa_lane/6_final_novia.spef scripts/via_timing.tcl scripts/spef_resistance.py
	@mkdir -p $(VIA_SELFTEST)
	if $(call via_run,scripts/via_timing.tcl,$(VIA_ENV_rxa_lane) VIA_STEP=extract VIA_DEF=$(VIA_SELFTEST)/missing.def \
	  VIA_OUT=$(VIA_SELFTEST)/missing,$(VIA_SELFTEST)/missing.log) > /dev/null; then \
	  echo "selftest: via timing passed a missing layout"; exit 1; fi
	grep -q "^via_timing: FAIL cannot read $(VIA_SELFTEST)/missing.def" $(VIA_SELFTEST)/missing.log
	test ! -e $(VIA_SELFTEST)/missing/6_final.spef
	echo "selftest: via timing failed the missing layout"
	if $(PYTHON) scripts/spef_resistance.py --flow $(VIA_LANE_ECO)/6_final.spef \
	  --without $(VIA_TIMING)/rxa_lane/6_final_novia.spef --with $(VIA_TIMING)/rxa_lane/6_final_novia.spef \
	  --nets $(VIA_LANE_ECO)/5_spare_nets.txt > $(VIA_SELFTEST)/novia.log; then \
	  echo "selftest: the resistance check passed an extraction without vias"; exit 1; fi
	grep -q "^spef_resistance: FAIL the extraction with vias has no more resistance" $(VIA_SELFTEST)/novia.log
	echo "selftest: the resistance check failed the extraction without vias"
