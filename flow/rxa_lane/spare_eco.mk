# Revision 2.1 in the partition: metal-only change on the routed layout

# The routed layout of release 2.0 is the start. Its spare gates take the
# connections of eco/rxa_lane.changes, only the changed nets are routed, and
# the new layout, netlist, parasitics and views go to a folder of their own,
# so that nothing of release 2.0 is built on them.
LANE_ECO := build/rxa_lane_eco
LANE_ECO_REPORTS := $(LANE_ECO)/reports
LANE_ECO_VIEWS := $(LANE_ECO)/views
LANE_ECO_CHANGES := eco/rxa_lane.changes
LANE_ECO_RTL = $(shell $(PYTHON) scripts/rtl_files.py rxa_lane --rtl $(ECO_SRC)/rtl)
LANE_ECO_VIEW_FILES := $(addprefix $(LANE_ECO_VIEWS)/rxa_lane,.gds .lef _SS.lib _TT.lib _FF.lib .v .spef .sdc)

.PHONY: lane-eco lane-eco-synth lane-eco-spares lane-eco-wires lane-eco-final lane-eco-views lane-eco-compare
lane-eco: lane-eco-synth lane-eco-final $(LANE_ECO)/6_final.gds lane-eco-views lane-eco-compare
lane-eco-synth: $(LANE_ECO)/1_synth.v
lane-eco-spares: $(LANE_ECO)/5_spare.odb
lane-eco-wires: $(LANE_ECO)/6_eco_route.odb
lane-eco-final: $(LANE_ECO)/6_final.odb
lane-eco-views: $(LANE_ECO_VIEW_FILES)

# Synthesis of the patched RTL
# The equivalence checks compare the changed layout with it. The settings
# are release 2.0's.
LANE_ECO_SYNTH_ENV = SYNTH_TOP=rxa_lane SYNTH_RTL="$(LANE_ECO_RTL)" \
  SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_LIBS="$(LIBS_SS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_NETLIST=$(LANE_ECO)/1_synth.v SYNTH_STAGES=$(LANE_ECO)/synth_stages \
  SYNTH_REPORTS=$(LANE_ECO_REPORTS)

$(LANE_ECO)/stamps/synth: FORCE $(ECO_SRC)/applied $(LANE_SDC_FILES) tools/synth.tcl
	$(call stamp,$@,$(filter-out FORCE,$^) $(LANE_ECO_RTL),$(LANE_ECO_SYNTH_ENV))

$(LANE_ECO)/1_synth.v: $(LANE_ECO)/stamps/synth
	@mkdir -p $(LANE_ECO_REPORTS)
	rm -rf $(LANE_ECO)/synth_stages
	$(call synthesize,$(LANE_THREADS),$(LANE_ECO_SYNTH_ENV),$(LANE_ECO)/logs/1_synth.log)

# Spare gates wired in
$(LANE_ECO)/stamps/spare: FORCE $(LANE)/6_final.odb $(LANE_ECO_CHANGES) flow/common/spare_eco.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_THREADS) $(KIT_SETTINGS))

$(LANE_ECO)/5_spare.odb $(LANE_ECO)/5_spare_nets.txt $(LANE_ECO)/5_spare_cells.txt &: $(LANE_ECO)/stamps/spare
	$(call layout,flow/common/spare_eco.tcl,$(LANE_THREADS),ECO_START=$(LANE)/6_final.odb \
	  ECO_CHANGES=$(LANE_ECO_CHANGES) ECO_OUTPUT=$(LANE_ECO)/5_spare.odb REPORTS_DIR=$(LANE_ECO_REPORTS),$(LANE_ECO)/logs/5_spare.log)

# Routing of the changed nets
# Every other net is held as it stands and compared with release 2.0's
# routed layout afterwards.
$(LANE_ECO)/stamps/wires: FORCE $(LANE_ECO)/5_spare.odb $(LANE_ECO)/5_spare_nets.txt $(ECO_ROUTE_SCRIPTS)
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_THREADS) $(KIT_SETTINGS))

$(LANE_ECO)/6_eco_route.odb $(LANE_ECO)/6_eco_route.def $(LANE_ECO_REPORTS)/eco_route_rerouted.rpt &: $(LANE_ECO)/stamps/wires
	$(call layout,flow/ludhiana_rxa/eco_route.tcl,$(LANE_THREADS),ECO_ROUTE_INPUT=$(LANE_ECO)/5_spare.odb \
	  ECO_ROUTE_NETS=$(LANE_ECO)/5_spare_nets.txt ECO_ROUTE_DEF=$(LANE_ECO)/6_eco_route.def \
	  ECO_ROUTE_ODB=$(LANE_ECO)/6_eco_route.odb REPORTS_DIR=$(LANE_ECO_REPORTS) \
	  ECO_ROUTE_LAYERS=M2-M6 ECO_ROUTE_TOP_LAYER=M6 PYTHON=$(PYTHON),$(LANE_ECO)/logs/6_eco_route.log)
	$(PYTHON) scripts/compare_routes.py $(LANE)/6_final.def $(LANE_ECO)/6_eco_route.def \
	  --routed $(LANE_ECO_REPORTS)/eco_route_rerouted.rpt --exact > $(LANE_ECO_REPORTS)/eco_route_release.rpt \
	  || { grep -v '^  listed' $(LANE_ECO_REPORTS)/eco_route_release.rpt | tail -20; exit 1; }
	grep -v '^  listed' $(LANE_ECO_REPORTS)/eco_route_release.rpt

# Extraction, netlist and timing
# The stamp is named as the routing stage of release 2.0, whose netlist and
# parasitics the hand-off takes.
$(LANE_ECO)/stamps/route: FORCE $(LANE_ECO)/5_spare.odb $(LANE_ECO)/6_eco_route.def $(LANE_ECO_REPORTS)/eco_route_rerouted.rpt \
  $(LANE_ECO)/5_spare_nets.txt $(LANE_SDC_FILES) $(LANE_FINISH_FLOW) flow/common/eco_timing.tcl \
  flow/rxa_lane/spare_eco_final.tcl scripts/def_wires_tcl.py scripts/def_nets.py scripts/compare_routes.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_FINISH_ENV) $(LANE_THREADS) $(KIT_SETTINGS))

$(LANE_ECO)/6_final.odb $(LANE_ECO)/6_final.def $(LANE_ECO)/6_final.v $(LANE_ECO)/6_final.spef \
  $(LANE_ECO_REPORTS)/changed_nets.rpt &: $(LANE_ECO)/stamps/route
	$(PYTHON) scripts/def_wires_tcl.py $(LANE_ECO)/6_eco_route.def $(LANE_ECO_REPORTS)/eco_route_rerouted.rpt $(LANE_ECO)/6_wires.tcl
	$(call layout,flow/rxa_lane/spare_eco_final.tcl,$(LANE_THREADS),$(LANE_FINISH_ENV) BUILD_DIR=$(LANE_ECO) \
	  REPORTS_DIR=$(LANE_ECO_REPORTS) ECO_START_DB=$(LANE_ECO)/5_spare.odb ECO_WIRES=$(LANE_ECO)/6_wires.tcl \
	  ECO_NETS=$(LANE_ECO)/5_spare_nets.txt,$(LANE_ECO)/logs/6_final.log)
	$(PYTHON) scripts/compare_routes.py $(LANE_ECO)/6_eco_route.def $(LANE_ECO)/6_final.def --exact \
	  > $(LANE_ECO_REPORTS)/final_wires.rpt || { tail -20 $(LANE_ECO_REPORTS)/final_wires.rpt; exit 1; }
	grep -v '^  listed' $(LANE_ECO_REPORTS)/final_wires.rpt

# GDS
$(LANE_ECO)/stamps/gds: FORCE $(LANE_ECO)/6_final.def flow/common/gds.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(KIT_SETTINGS) $(GDS_TECH) $(GDS_CELLS))

$(LANE_ECO)/6_final.gds: $(LANE_ECO)/stamps/gds
	$(call merge_gds,$(LANE_ECO)/6_final.def,$@,$(GDS_CELLS),$(LANE_ECO)/logs/6_gds.log)

# Timing views and abstract, with release 2.0's view script and settings
LANE_ECO_VIEWS_ENV := BUILD_DIR=$(LANE_ECO) REPORTS_DIR=$(LANE_ECO_REPORTS) SDC=$(LANE_SDC) \
  SDC_FREE_SCAN_ENABLE=1 SDC_TIMING_VIEWS=1 VIEWS_DIR=$(LANE_ECO_VIEWS)

$(LANE_ECO)/stamps/views: FORCE $(LANE_ECO)/6_final.odb $(LANE_ECO)/6_final.spef $(LANE_SDC_FILES) flow/rxa_lane/views.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_ECO_VIEWS_ENV) $(LANE_THREADS) $(KIT_SETTINGS) $(LIBS_TT))

$(LANE_ECO_VIEWS)/rxa_lane.lef $(LANE_ECO_VIEWS)/rxa_lane_SS.lib $(LANE_ECO_VIEWS)/rxa_lane.sdc &: $(LANE_ECO)/stamps/views
	$(call layout,flow/rxa_lane/views.tcl,$(LANE_THREADS),$(LANE_ECO_VIEWS_ENV) CORNER=SS LIBS="$(LIBS_SS)",$(LANE_ECO)/logs/7_views_SS.log)

$(LANE_ECO_VIEWS)/rxa_lane_FF.lib: $(LANE_ECO)/stamps/views
	$(call layout,flow/rxa_lane/views.tcl,$(LANE_THREADS),$(LANE_ECO_VIEWS_ENV) CORNER=FF LIBS="$(LIBS_FF)",$(LANE_ECO)/logs/7_views_FF.log)

$(LANE_ECO_VIEWS)/rxa_lane_TT.lib: $(LANE_ECO)/stamps/views
	$(call layout,flow/rxa_lane/views.tcl,$(LANE_THREADS),$(LANE_ECO_VIEWS_ENV) CORNER=TT LIBS="$(LIBS_TT)",$(LANE_ECO)/logs/7_views_TT.log)

$(LANE_ECO_VIEWS)/rxa_lane.gds: $(LANE_ECO)/6_final.gds
	@mkdir -p $(LANE_ECO_VIEWS)
	cp $< $@

$(LANE_ECO_VIEWS)/rxa_lane.v: $(LANE_ECO)/6_final.v
	@mkdir -p $(LANE_ECO_VIEWS)
	cp $< $@

$(LANE_ECO_VIEWS)/rxa_lane.spef: $(LANE_ECO)/6_final.spef
	@mkdir -p $(LANE_ECO_VIEWS)
	cp $< $@

# Views against release 2.0's
# The abstract must be the same file. The timing views may differ only in
# the arcs that end at the changed ring register: those of the ring input
# pins and of lane_id, which the node compares with the ring address ahead
# of the register's enable, and ring_clk's minimum period, which its own
# loop through the new gates sets. Every other figure must stay within
# 0.5 ps or 1%, as the wires next to the changed nets couple a little more
# or less.
LANE_ECO_LIBERTY_ALLOW := --allow 'ring_in_*' --allow 'lane_id*' --allow 'ring_clk:minimum_period'

lane-eco-compare: $(LANE_ECO_VIEW_FILES) $(LANE_VIEW_FILES) scripts/compare_liberty.py
	cmp $(LANE_VIEWS)/rxa_lane.lef $(LANE_ECO_VIEWS)/rxa_lane.lef
	@echo "lane-eco-compare: the abstract is release 2.0's"
	$(PYTHON) scripts/compare_liberty.py $(LANE_ECO_LIBERTY_ALLOW) \
	  $(foreach corner,SS TT FF,$(LANE_VIEWS)/rxa_lane_$(corner).lib $(LANE_ECO_VIEWS)/rxa_lane_$(corner).lib) \
	  | tee $(LANE_ECO_REPORTS)/liberty_compare.rpt
