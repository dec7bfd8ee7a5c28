# Top level

TOP := build/ludhiana_rxa
TOP_REPORTS := $(TOP)/reports
TOP_THREADS := 4
TOP_RTL := $(shell $(PYTHON) scripts/rtl_files.py ludhiana_rxa --blackbox rxa_lane)
TOP_SDC := constraints/ludhiana_rxa.func.sdc
TOP_SDC_FILES := $(wildcard constraints/ludhiana_rxa.*.sdc)
TOP_FLOW := flow/common/plan.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/ludhiana_rxa/settings.tcl

# Partition views
# The top places eight copies of the routed partition's LEF and times them by
# its slow Liberty view.
LANE_ABSTRACT := $(LANE_VIEWS)/rxa_lane.lef $(LANE_VIEWS)/rxa_lane_SS.lib

TOP_SYNTH_ENV := SYNTH_TOP=ludhiana_rxa SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOXES=rxa_lane \
  SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_LIBS="$(LIBS_SS) $(SRAM_LIB) $(LANE_VIEWS)/rxa_lane_SS.lib" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_NETLIST=$(TOP)/1_synth.v SYNTH_STAGES=$(TOP)/synth_stages \
  SYNTH_REPORTS=$(TOP_REPORTS)

# The flow leaves scan_en free so that hold repair sees the shift paths.
TOP_LAYOUT_ENV := BUILD_DIR=$(TOP) REPORTS_DIR=$(TOP_REPORTS) \
  SDC=$(TOP_SDC) SDC_FREE_SCAN_ENABLE=1 \
  LANE_LEF=$(LANE_VIEWS)/rxa_lane.lef LANE_LIB=$(LANE_VIEWS)/rxa_lane_SS.lib

.PHONY: top top-synth top-floorplan top-pdn top-place top-image top-check
top: top-synth top-floorplan top-pdn top-place top-image top-check
top-synth: $(TOP)/1_synth.v $(TOP_REPORTS)/cell_count.rpt
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-image: $(TOP)/ludhiana_rxa_place.png
top-check: $(TOP_REPORTS)/check_floorplan.rpt

# Synthesis
$(TOP)/stamps/synth: FORCE $(TOP_RTL) $(TOP_SDC_FILES) $(LANE_VIEWS)/rxa_lane_SS.lib tools/synth.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_SYNTH_ENV))

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs $(TOP_REPORTS)
	rm -rf $(TOP)/synth_stages
	$(call synthesize,$(TOP_THREADS),$(TOP_SYNTH_ENV),$(TOP)/logs/1_synth.log)

$(TOP)/stamps/count: FORCE $(TOP)/1_synth.v scripts/count_cells.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_SS))

$(TOP_REPORTS)/cell_count.rpt: $(TOP)/stamps/count
	$(PYTHON) scripts/count_cells.py --level ludhiana_rxa --netlist $(TOP)/1_synth.v --libs "$(LIBS_SS)" --out $@

# Floorplan, blocks, pins and scan flops
$(TOP)/stamps/floorplan: FORCE $(TOP)/1_synth.v $(LANE_ABSTRACT) $(TOP_SDC_FILES) $(TOP_FLOW) flow/ludhiana_rxa/floorplan.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_LAYOUT_ENV) $(TOP_THREADS) $(DONT_USE))

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/stamps/floorplan
	@mkdir -p $(TOP)/logs $(TOP_REPORTS)
	$(call layout,flow/ludhiana_rxa/floorplan.tcl,$(TOP_THREADS),$(TOP_LAYOUT_ENV),$(TOP)/logs/2_floorplan.log)

# Power grid
$(TOP)/stamps/pdn: FORCE $(TOP)/2_floorplan.odb $(LANE_ABSTRACT) $(TOP_FLOW) flow/ludhiana_rxa/pdn.tcl flow/ludhiana_rxa/grid.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_LAYOUT_ENV) $(TOP_THREADS))

$(TOP)/3_pdn.odb $(TOP)/3_pdn.def &: $(TOP)/stamps/pdn
	$(call layout,flow/ludhiana_rxa/pdn.tcl,$(TOP_THREADS),$(TOP_LAYOUT_ENV),$(TOP)/logs/3_pdn.log)

# Placement
$(TOP)/stamps/place: FORCE $(TOP)/3_pdn.odb $(LANE_ABSTRACT) $(TOP_SDC_FILES) $(TOP_FLOW) flow/ludhiana_rxa/place.tcl flow/common/spares.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_LAYOUT_ENV) $(TOP_THREADS) $(DONT_USE))

$(TOP)/4_place.odb $(TOP)/4_place.def $(TOP)/4_place.v &: $(TOP)/stamps/place
	$(call layout,flow/ludhiana_rxa/place.tcl,$(TOP_THREADS),$(TOP_LAYOUT_ENV),$(TOP)/logs/4_place.log)

# Layout picture
$(TOP)/stamps/image: FORCE $(TOP)/4_place.def $(LANE_VIEWS)/rxa_lane.lef flow/ludhiana_rxa/image.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(TOP)/ludhiana_rxa_place.png: $(TOP)/stamps/image
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/4_place.def IMAGE_FILE=$@ IMAGE_WIDTH=2400 \
	  LANE_LEF=$(LANE_VIEWS)/rxa_lane.lef \
	  $(OPENROAD) -gui -exit -no_init -no_splash flow/ludhiana_rxa/image.tcl 2>&1 | tee $(TOP)/logs/image.log

# Floorplan check
# $(call top_check_env,DEF,REPORT) gives the check's environment.
top_check_env = LEVEL=ludhiana_rxa CHECK_DEF=$(1) CHECK_REPORT=$(2) CHECK_LEFS="$(SRAM_LEF) $(LANE_VIEWS)/rxa_lane.lef"

$(TOP)/stamps/check: FORCE $(TOP)/4_place.def $(LANE_VIEWS)/rxa_lane.lef $(TOP_FLOW) scripts/check_floorplan.tcl scripts/check_floorplan_ludhiana_rxa.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(PNR_TOOL))

$(TOP_REPORTS)/check_floorplan.rpt: $(TOP)/stamps/check
	$(call layout,scripts/check_floorplan.tcl,$(CHECK_THREADS),$(call top_check_env,$(TOP)/4_place.def,$@),$(TOP)/logs/check_floorplan.log)

# Checks on bad inputs
# The lane port check must fail when lane 0's first chain is fed from the
# port of its second, and the spare count when one spare group is taken out.
.PHONY: top-selftest
top-selftest: $(TOP)/4_place.def scripts/scan_faults.tcl
	@mkdir -p $(TOP)/logs $(TOP_REPORTS)
	rm -f $(TOP_REPORTS)/selftest_lane_ports.rpt $(TOP_REPORTS)/selftest_spare_group.rpt
	$(call layout,scripts/scan_faults.tcl,$(CHECK_THREADS),\
	  FAULT=lane_ports CHECK_DEF=$(TOP)/4_place.def FAULT_DEF=$(TOP)/selftest_lane_ports.def \
	  SCAN_CHAINS=$(TOP_REPORTS)/scan_chains.rpt CHECK_LEFS="$(SRAM_LEF) $(LANE_VIEWS)/rxa_lane.lef",\
	  $(TOP)/logs/selftest_fault_lane_ports.log) > /dev/null
	if $(call layout,scripts/check_floorplan.tcl,$(CHECK_THREADS),\
	  $(call top_check_env,$(TOP)/selftest_lane_ports.def,$(TOP_REPORTS)/selftest_lane_ports.rpt),\
	  $(TOP)/logs/selftest_lane_ports.log) > /dev/null; then \
	  echo "selftest: the floorplan check passed a lane chain on the wrong port"; exit 1; fi
	grep -q "^FAIL lane_scan_ports:" $(TOP_REPORTS)/selftest_lane_ports.rpt
	echo "selftest: lane_scan_ports failed the lane chain on the wrong port"
	$(call layout,scripts/scan_faults.tcl,$(CHECK_THREADS),\
	  FAULT=spare_group CHECK_DEF=$(TOP)/4_place.def FAULT_DEF=$(TOP)/selftest_spare_group.def \
	  SCAN_CHAINS=$(TOP_REPORTS)/scan_chains.rpt CHECK_LEFS="$(SRAM_LEF) $(LANE_VIEWS)/rxa_lane.lef",\
	  $(TOP)/logs/selftest_fault_spare_group.log) > /dev/null
	if $(call layout,scripts/check_floorplan.tcl,$(CHECK_THREADS),\
	  $(call top_check_env,$(TOP)/selftest_spare_group.def,$(TOP_REPORTS)/selftest_spare_group.rpt),\
	  $(TOP)/logs/selftest_spare_group.log) > /dev/null; then \
	  echo "selftest: the floorplan check passed a missing spare group"; exit 1; fi
	grep -q "^FAIL spare_groups:" $(TOP_REPORTS)/selftest_spare_group.rpt
	echo "selftest: spare_groups failed the missing spare group"

# Gated share
# The partition's core_clk flops are counted on its own layout, then each
# copy at the top counts as gated when its core_clk pin is fed through a
# regional gate.
.PHONY: gated-share
gated-share: $(TOP_REPORTS)/gated_share.rpt

# $(call top_gated_env,DEF,REPORT) gives the top's environment.
top_gated_env = LEVEL=ludhiana_rxa GATED_DEF=$(1) GATED_REPORT=$(2) GATED_LANE_FLOPS=$(LANE_REPORTS)/lane_core_flops.txt \
  GATED_LEFS="$(SRAM_LEF) $(LANE_VIEWS)/rxa_lane.lef"

$(LANE_REPORTS)/lane_core_flops.txt: $(LANE)/4_place.def scripts/gated_share.tcl
	$(call layout,scripts/gated_share.tcl,$(CHECK_THREADS),\
	  LEVEL=rxa_lane GATED_DEF=$(LANE)/4_place.def GATED_LANE_FLOPS=$@ GATED_REPORT=$(LANE_REPORTS)/gated_share.rpt,\
	  $(LANE)/logs/gated_share.log)
$(TOP_REPORTS)/gated_share.rpt: $(TOP)/4_place.def $(LANE_REPORTS)/lane_core_flops.txt scripts/gated_share.tcl
	$(call layout,scripts/gated_share.tcl,$(CHECK_THREADS),$(call top_gated_env,$(TOP)/4_place.def,$@),$(TOP)/logs/gated_share.log)

# Check on a bad input: with every partition's core_clk pin moved from its
# gated net onto the root net, the share falls under 90% and must fail.
.PHONY: gated-share-selftest
gated-share-selftest: $(TOP)/4_place.def $(LANE_REPORTS)/lane_core_flops.txt
	sed -e 's/( u_lane[0-7] core_clk )//g' \
	  -e 's/^\( *- core_clk ( PIN core_clk )\)/\1 ( u_lane0 core_clk ) ( u_lane1 core_clk ) ( u_lane2 core_clk ) ( u_lane3 core_clk ) ( u_lane4 core_clk ) ( u_lane5 core_clk ) ( u_lane6 core_clk ) ( u_lane7 core_clk )/' \
	  $(TOP)/4_place.def > $(TOP)/selftest_gated.def
	if $(call layout,scripts/gated_share.tcl,$(CHECK_THREADS),\
	  $(call top_gated_env,$(TOP)/selftest_gated.def,$(TOP_REPORTS)/selftest_gated.rpt),\
	  $(TOP)/logs/selftest_gated.log) > /dev/null; then \
	  echo "selftest: the gated share passed ungated partitions"; exit 1; fi
	grep -qE "^gated_share: [0-9]+ of [0-9]+ core_clk flops" $(TOP)/logs/selftest_gated.log
	echo "selftest: the gated share failed the ungated partitions"
