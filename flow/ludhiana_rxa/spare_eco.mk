# Revision 2.1 at the top: metal-only change on the routed layout

# The routed top of release 2.0 is the start, timed with the changed
# partition's views. Its spare gates take the connections of
# eco/ludhiana_rxa.changes, only the changed nets are routed, and the trees,
# taps and hold cells stay as they are. The GDS takes the changed
# partition's layout.
TOP_ECO := build/ludhiana_rxa_eco
TOP_ECO_REPORTS := $(TOP_ECO)/reports
TOP_ECO_VIEWS := $(TOP_ECO)/views
TOP_ECO_CHANGES := eco/ludhiana_rxa.changes
TOP_ECO_RTL = $(shell $(PYTHON) scripts/rtl_files.py ludhiana_rxa --rtl $(ECO_SRC)/rtl --blackbox rxa_lane)
TOP_ECO_VIEW_FILES := $(addprefix $(TOP_ECO_VIEWS)/ludhiana_rxa,.gds .lef _SS.lib _TT.lib _FF.lib .v .spef .sdc)

.PHONY: top-eco-synth top-eco-spares top-eco-wires top-eco-final top-eco-views top-eco
top-eco: top-eco-synth top-eco-final $(TOP_ECO)/6_final.gds top-eco-views
top-eco-synth: $(TOP_ECO)/1_synth.v
top-eco-spares: $(TOP_ECO)/5_spare.odb
top-eco-wires: $(TOP_ECO)/6_eco_route.odb
top-eco-final: $(TOP_ECO)/6_final.odb
top-eco-views: $(TOP_ECO_VIEW_FILES)

# Synthesis of the patched RTL, with the changed partition's view
TOP_ECO_SYNTH_ENV = SYNTH_TOP=ludhiana_rxa SYNTH_RTL="$(TOP_ECO_RTL)" SYNTH_BLACKBOXES=rxa_lane \
  SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_LIBS="$(LIBS_SS) $(SRAM_LIB) $(LANE_ECO_VIEWS)/rxa_lane_SS.lib" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_NETLIST=$(TOP_ECO)/1_synth.v SYNTH_STAGES=$(TOP_ECO)/synth_stages \
  SYNTH_REPORTS=$(TOP_ECO_REPORTS)

$(TOP_ECO)/stamps/synth: FORCE $(ECO_SRC)/applied $(TOP_SDC_FILES) $(LANE_ECO_VIEWS)/rxa_lane_SS.lib tools/synth.tcl
	$(call stamp,$@,$(filter-out FORCE,$^) $(TOP_ECO_RTL),$(TOP_ECO_SYNTH_ENV))

$(TOP_ECO)/1_synth.v: $(TOP_ECO)/stamps/synth
	@mkdir -p $(TOP_ECO_REPORTS)
	rm -rf $(TOP_ECO)/synth_stages
	$(call synthesize,$(TOP_THREADS),$(TOP_ECO_SYNTH_ENV),$(TOP_ECO)/logs/1_synth.log)

# Spare gates wired in
$(TOP_ECO)/stamps/spare: FORCE $(TOP)/6_final.odb $(TOP_ECO_CHANGES) flow/common/spare_eco.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_THREADS) $(KIT_SETTINGS))

$(TOP_ECO)/5_spare.odb $(TOP_ECO)/5_spare_nets.txt $(TOP_ECO)/5_spare_cells.txt &: $(TOP_ECO)/stamps/spare
	$(call layout,flow/common/spare_eco.tcl,$(TOP_THREADS),ECO_START=$(TOP)/6_final.odb \
	  ECO_CHANGES=$(TOP_ECO_CHANGES) ECO_OUTPUT=$(TOP_ECO)/5_spare.odb REPORTS_DIR=$(TOP_ECO_REPORTS),$(TOP_ECO)/logs/5_spare.log)

# Routing of the changed nets, every other net held
$(TOP_ECO)/stamps/wires: FORCE $(TOP_ECO)/5_spare.odb $(TOP_ECO)/5_spare_nets.txt $(ECO_ROUTE_SCRIPTS)
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_THREADS) $(KIT_SETTINGS))

$(TOP_ECO)/6_eco_route.odb $(TOP_ECO)/6_eco_route.def $(TOP_ECO_REPORTS)/eco_route_rerouted.rpt &: $(TOP_ECO)/stamps/wires
	$(call layout,flow/ludhiana_rxa/eco_route.tcl,$(TOP_THREADS),ECO_ROUTE_INPUT=$(TOP_ECO)/5_spare.odb \
	  ECO_ROUTE_NETS=$(TOP_ECO)/5_spare_nets.txt ECO_ROUTE_DEF=$(TOP_ECO)/6_eco_route.def \
	  ECO_ROUTE_ODB=$(TOP_ECO)/6_eco_route.odb REPORTS_DIR=$(TOP_ECO_REPORTS) PYTHON=$(PYTHON),$(TOP_ECO)/logs/6_eco_route.log)
	$(PYTHON) scripts/compare_routes.py $(TOP)/6_final.def $(TOP_ECO)/6_eco_route.def \
	  --routed $(TOP_ECO_REPORTS)/eco_route_rerouted.rpt --exact > $(TOP_ECO_REPORTS)/eco_route_release.rpt \
	  || { grep -v '^  listed' $(TOP_ECO_REPORTS)/eco_route_release.rpt | tail -20; exit 1; }
	grep -v '^  listed' $(TOP_ECO_REPORTS)/eco_route_release.rpt

# Extraction, netlist and timing
# The stamp is named as the hold ECO stage of release 2.0, whose netlist and
# parasitics the hand-off takes.
TOP_ECO_FINAL_ENV := BUILD_DIR=$(TOP_ECO) REPORTS_DIR=$(TOP_ECO_REPORTS) SDC=$(TOP_SDC) SDC_FREE_SCAN_ENABLE=1 \
  SHIFT_SDC=constraints/ludhiana_rxa.shift.sdc \
  LANE_LIB_SS=$(LANE_ECO_VIEWS)/rxa_lane_SS.lib LANE_LIB_FF=$(LANE_ECO_VIEWS)/rxa_lane_FF.lib

$(TOP_ECO)/stamps/eco: FORCE $(TOP_ECO)/5_spare.odb $(TOP_ECO)/6_eco_route.def $(TOP_ECO_REPORTS)/eco_route_rerouted.rpt \
  $(TOP_ECO)/5_spare_nets.txt $(LANE_ECO_VIEWS)/rxa_lane_SS.lib $(LANE_ECO_VIEWS)/rxa_lane_FF.lib $(TOP_SDC_FILES) \
  $(TOP_FLOW) flow/common/timing.tcl flow/common/eco_timing.tcl flow/ludhiana_rxa/spare_eco_final.tcl \
  scripts/def_wires_tcl.py scripts/def_nets.py scripts/compare_routes.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_ECO_FINAL_ENV) $(TOP_THREADS) $(KIT_SETTINGS))

$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef \
  $(TOP_ECO_REPORTS)/changed_nets.rpt &: $(TOP_ECO)/stamps/eco
	$(PYTHON) scripts/def_wires_tcl.py $(TOP_ECO)/6_eco_route.def $(TOP_ECO_REPORTS)/eco_route_rerouted.rpt $(TOP_ECO)/6_wires.tcl
	$(call layout,flow/ludhiana_rxa/spare_eco_final.tcl,$(TOP_THREADS),$(TOP_ECO_FINAL_ENV) \
	  ECO_START_DB=$(TOP_ECO)/5_spare.odb ECO_WIRES=$(TOP_ECO)/6_wires.tcl ECO_NETS=$(TOP_ECO)/5_spare_nets.txt,\
	  $(TOP_ECO)/logs/6_final.log)
	$(PYTHON) scripts/compare_routes.py $(TOP_ECO)/6_eco_route.def $(TOP_ECO)/6_final.def --exact \
	  > $(TOP_ECO_REPORTS)/final_wires.rpt || { tail -20 $(TOP_ECO_REPORTS)/final_wires.rpt; exit 1; }
	grep -v '^  listed' $(TOP_ECO_REPORTS)/final_wires.rpt

# GDS with the changed partition's layout
TOP_ECO_GDS_CELLS := $(GDS_CELLS) $(LANE_ECO_VIEWS)/rxa_lane.gds
TOP_ECO_GDS_LEFS := $(SRAM_LEF) $(LANE_ECO_VIEWS)/rxa_lane.lef
$(TOP_ECO)/stamps/gds: FORCE $(TOP_ECO)/6_final.def $(LANE_ECO_VIEWS)/rxa_lane.gds $(LANE_ECO_VIEWS)/rxa_lane.lef flow/common/gds.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(KIT_SETTINGS) $(GDS_TECH) $(GDS_CELLS) $(SRAM_LEF))

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/stamps/gds
	$(call merge_gds,$(TOP_ECO)/6_final.def,$@,$(TOP_ECO_GDS_CELLS),$(TOP_ECO)/logs/6_gds.log,fakeregfile_.*,$(TOP_ECO_GDS_LEFS))

# Hand-off views, with release 2.0's view script
TOP_ECO_VIEWS_ENV := BUILD_DIR=$(TOP_ECO) REPORTS_DIR=$(TOP_ECO_REPORTS) SDC=$(TOP_SDC) SDC_TIMING_VIEWS=1 \
  VIEWS_DIR=$(TOP_ECO_VIEWS)

$(TOP_ECO)/stamps/views: FORCE $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.spef $(LANE_ECO_VIEWS)/rxa_lane_SS.lib \
  $(LANE_ECO_VIEWS)/rxa_lane_TT.lib $(LANE_ECO_VIEWS)/rxa_lane_FF.lib $(TOP_SDC_FILES) flow/ludhiana_rxa/views.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_ECO_VIEWS_ENV) $(TOP_THREADS) $(KIT_SETTINGS) $(LIBS_TT))

$(TOP_ECO_VIEWS)/ludhiana_rxa.lef $(TOP_ECO_VIEWS)/ludhiana_rxa_SS.lib $(TOP_ECO_VIEWS)/ludhiana_rxa.sdc &: $(TOP_ECO)/stamps/views
	$(call layout,flow/ludhiana_rxa/views.tcl,$(TOP_THREADS),$(TOP_ECO_VIEWS_ENV) CORNER=SS LIBS="$(LIBS_SS) $(SRAM_LIB) $(LANE_ECO_VIEWS)/rxa_lane_SS.lib",$(TOP_ECO)/logs/7_views_SS.log)

$(TOP_ECO_VIEWS)/ludhiana_rxa_FF.lib: $(TOP_ECO)/stamps/views
	$(call layout,flow/ludhiana_rxa/views.tcl,$(TOP_THREADS),$(TOP_ECO_VIEWS_ENV) CORNER=FF LIBS="$(LIBS_FF) $(SRAM_LIB) $(LANE_ECO_VIEWS)/rxa_lane_FF.lib",$(TOP_ECO)/logs/7_views_FF.log)

$(TOP_ECO_VIEWS)/ludhiana_rxa_TT.lib: $(TOP_ECO)/stamps/views
	$(call layout,flow/ludhiana_rxa/views.tcl,$(TOP_THREADS),$(TOP_ECO_VIEWS_ENV) CORNER=TT LIBS="$(LIBS_TT) $(SRAM_LIB) $(LANE_ECO_VIEWS)/rxa_lane_TT.lib",$(TOP_ECO)/logs/7_views_TT.log)

$(TOP_ECO_VIEWS)/ludhiana_rxa.gds: $(TOP_ECO)/6_final.gds
	@mkdir -p $(TOP_ECO_VIEWS)
	cp $< $@

$(TOP_ECO_VIEWS)/ludhiana_rxa.v: $(TOP_ECO)/6_final.v
	@mkdir -p $(TOP_ECO_VIEWS)
	cp $< $@

$(TOP_ECO_VIEWS)/ludhiana_rxa.spef: $(TOP_ECO)/6_final.spef
	@mkdir -p $(TOP_ECO_VIEWS)
	cp $< $@
