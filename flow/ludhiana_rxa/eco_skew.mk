# SKEW change: an ECO on the routed top of release 1.2

# Patched sources
# rtl/, model/ and tb/ stay those of release 1.2; the change stands in
# eco/skew.patch and is applied to a copy.
ECO := build/ludhiana_rxa_eco
ECO_REPORTS := $(ECO)/reports
ECO_SRC := build/eco/src
ECO_PATCH := eco/skew.patch
ECO_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv)

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/stamps/src: FORCE $(ECO_SOURCES) $(ECO_PATCH)
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(ECO_SRC)/applied: $(ECO_SRC)/stamps/src
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# Synthesis of the changed top
# The settings are the release's, so that the registers keep their names and
# the unchanged logic its function.
ECO_RTL = $(shell $(PYTHON) scripts/rtl_files.py ludhiana_rxa --rtl $(ECO_SRC)/rtl --blackbox rxa_lane)
ECO_SYNTH_ENV = SYNTH_TOP=ludhiana_rxa SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOXES=rxa_lane \
  SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_LIBS="$(LIBS_SS) $(SRAM_LIB) $(LANE_VIEWS)/rxa_lane_SS.lib" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_NETLIST=$(ECO)/1_synth.v SYNTH_STAGES=$(ECO)/synth_stages \
  SYNTH_REPORTS=$(ECO_REPORTS)

eco-synth: $(ECO)/1_synth.v $(ECO_REPORTS)/cell_count.rpt

$(ECO)/stamps/synth: FORCE $(ECO_SRC)/applied $(TOP_SDC_FILES) $(LANE_VIEWS)/rxa_lane_SS.lib tools/synth.tcl
	$(call stamp,$@,$(filter-out FORCE,$^) $(ECO_RTL),$(ECO_SYNTH_ENV))

$(ECO)/1_synth.v: $(ECO)/stamps/synth
	@mkdir -p $(ECO)/logs $(ECO_REPORTS)
	rm -rf $(ECO)/synth_stages
	$(call synthesize,$(TOP_THREADS),$(ECO_SYNTH_ENV),$(ECO)/logs/1_synth.log)

$(ECO)/stamps/count: FORCE $(ECO)/1_synth.v scripts/count_cells.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_SS))

$(ECO_REPORTS)/cell_count.rpt: $(ECO)/stamps/count
	$(PYTHON) scripts/count_cells.py --level ludhiana_rxa --netlist $(ECO)/1_synth.v --libs "$(LIBS_SS)" --out $@

# Patch of the routed top
# The changed synthesis is compared with the routed netlist of release 1.2
# register by register, and the changed registers' cones are written as a
# patch for the layout.
ECO_LEFS = $(CELL_LEFS) $(SRAM_LEF) $(LANE_VIEWS)/rxa_lane.lef

$(ECO)/stamps/patch: FORCE $(ECO)/1_synth.v $(TOP)/6_final.v $(LANE_VIEWS)/rxa_lane.lef scripts/eco_cones.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(LIBS_SS) $(CELL_LEFS) $(SRAM_LEF))

$(ECO)/eco_patch.tcl $(ECO_REPORTS)/eco_registers.rpt &: $(ECO)/stamps/patch
	@mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/eco_cones.py --new $(ECO)/1_synth.v --routed $(TOP)/6_final.v --lefs "$(ECO_LEFS)" \
	  --libs "$(LIBS_SS)" --tcl $(ECO)/eco_patch.tcl --report $(ECO_REPORTS)/eco_registers.rpt

# Placement of the patch
# Every release cell stays locked where it stands; the touched nets lose
# their wires. As in the release's flow, scan_en is left free, so that the
# repairs and checks also see the scan inputs' paths, which sign-off times
# in the functional mode.
ECO_LAYOUT_ENV := BUILD_DIR=$(ECO) REPORTS_DIR=$(ECO_REPORTS) START_DB=$(TOP)/6_final.odb ECO_PATCH=$(ECO)/eco_patch.tcl \
  SDC=$(TOP_SDC) SHIFT_SDC=constraints/ludhiana_rxa.shift.sdc SDC_FREE_SCAN_ENABLE=1 \
  LANE_LIB_SS=$(LANE_VIEWS)/rxa_lane_SS.lib LANE_LIB_FF=$(LANE_VIEWS)/rxa_lane_FF.lib

.PHONY: eco-place
eco-place: $(ECO)/5_eco_place.odb

$(ECO)/stamps/place: FORCE $(TOP)/6_final.odb $(ECO)/eco_patch.tcl $(LANE_VIEWS)/rxa_lane_SS.lib $(LANE_VIEWS)/rxa_lane_FF.lib \
  $(TOP_SDC_FILES) flow/common/timing.tcl flow/ludhiana_rxa/settings.tcl flow/ludhiana_rxa/eco_place.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(ECO_LAYOUT_ENV) $(TOP_THREADS) $(KIT_SETTINGS))

$(ECO)/5_eco_place.odb $(ECO)/5_eco_place.def $(ECO)/eco_nets.txt $(ECO)/eco_cells.txt \
  $(ECO)/eco_removed_nets.txt $(ECO)/eco_clock_nets.txt $(ECO_REPORTS)/eco_place.rpt &: $(ECO)/stamps/place
	$(call layout,flow/ludhiana_rxa/eco_place.tcl,$(TOP_THREADS),$(ECO_LAYOUT_ENV),$(ECO)/logs/5_eco_place.log)

# Routing of the patch
# Only the touched nets are routed; every other net is held byte for byte.
.PHONY: eco-route-skew
eco-route-skew: $(ECO)/6_eco_route.def

$(ECO)/stamps/route: FORCE $(ECO)/5_eco_place.def $(ECO)/eco_nets.txt $(ECO)/eco_cells.txt $(ECO_ROUTE_SCRIPTS) $(LANE_VIEWS)/rxa_lane.lef
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_THREADS) $(KIT_SETTINGS))

$(ECO)/6_eco_route.def $(ECO)/6_eco_route.odb $(ECO_REPORTS)/eco_route_rerouted.rpt &: $(ECO)/stamps/route
	$(call layout,flow/ludhiana_rxa/eco_route.tcl,$(ECO_ROUTE_THREADS),\
	  $(call eco_route_env,$(ECO)/5_eco_place.def,$(ECO)/eco_nets.txt,$(ECO)) ECO_ROUTE_DEF=$(ECO)/6_eco_route.def \
	  ECO_ROUTE_ODB=$(ECO)/6_eco_route.odb ECO_NEW_CELLS=$(ECO)/eco_cells.txt REPORTS_DIR=$(ECO_REPORTS) LANE_LEF=$(LANE_VIEWS)/rxa_lane.lef,$(ECO)/logs/6_eco_route.log)
	$(PYTHON) scripts/compare_routes.py $(TOP)/6_final.def $(ECO)/6_eco_route.def --routed $(ECO_REPORTS)/eco_route_rerouted.rpt \
	  --gone $(ECO)/eco_removed_nets.txt --watch $(ECO)/eco_clock_nets.txt --exact > $(ECO_REPORTS)/eco_route_release.rpt \
	  || { grep -v '^  listed' $(ECO_REPORTS)/eco_route_release.rpt | tail -20; exit 1; }
	grep -v '^  listed' $(ECO_REPORTS)/eco_route_release.rpt

# Hold cells where the routed patch misses hold, and their routing
# Release flops on a leaf net that took new flops see their clock move, and
# only the extracted wires show the few ps that this costs. The nets of the
# hold cells are routed as the patch was.
ECO_HOLD_ENV = $(ECO_LAYOUT_ENV) ECO_ROUTED_DB=$(ECO)/6_eco_route.odb ECO_PLACE_REPORT=$(ECO_REPORTS)/eco_place.rpt
.PHONY: eco-hold
eco-hold: $(ECO)/6_eco_route2.def

$(ECO)/stamps/hold: FORCE $(ECO)/6_eco_route.odb $(ECO_REPORTS)/eco_place.rpt $(LANE_VIEWS)/rxa_lane_SS.lib \
  $(LANE_VIEWS)/rxa_lane_FF.lib $(TOP_SDC_FILES) flow/common/timing.tcl flow/ludhiana_rxa/settings.tcl \
  flow/ludhiana_rxa/eco_moved.tcl flow/ludhiana_rxa/eco_hold.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(ECO_HOLD_ENV) $(TOP_THREADS) $(KIT_SETTINGS))

$(ECO)/6_eco_hold.def $(ECO)/6_eco_hold.odb $(ECO)/eco_hold_nets.txt $(ECO)/eco_hold_cells.txt &: $(ECO)/stamps/hold
	$(call layout,flow/ludhiana_rxa/eco_hold.tcl,$(TOP_THREADS),$(ECO_HOLD_ENV),$(ECO)/logs/6_eco_hold.log)

$(ECO)/stamps/route2: FORCE $(ECO)/6_eco_hold.def $(ECO)/eco_hold_nets.txt $(ECO)/eco_hold_cells.txt $(ECO_ROUTE_SCRIPTS)
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_THREADS) $(KIT_SETTINGS))

$(ECO)/6_eco_route2.def $(ECO)/6_eco_route2.odb $(ECO_REPORTS)/route2/eco_route_rerouted.rpt &: $(ECO)/stamps/route2
	@mkdir -p $(ECO_REPORTS)/route2
	if [ -s $(ECO)/eco_hold_nets.txt ]; then \
	  $(call layout,flow/ludhiana_rxa/eco_route.tcl,$(ECO_ROUTE_THREADS),\
	    $(call eco_route_env,$(ECO)/6_eco_hold.def,$(ECO)/eco_hold_nets.txt,$(ECO)) ECO_ROUTE_DEF=$(ECO)/6_eco_route2.def \
	    ECO_ROUTE_ODB=$(ECO)/6_eco_route2.odb ECO_NEW_CELLS=$(ECO)/eco_hold_cells.txt REPORTS_DIR=$(ECO_REPORTS)/route2 \
	    LANE_LEF=$(LANE_VIEWS)/rxa_lane.lef,$(ECO)/logs/6_eco_route2.log); \
	else \
	  echo "eco: no hold cells, the routed patch stands"; \
	  cp $(ECO)/6_eco_route.def $(ECO)/6_eco_route2.def; cp $(ECO)/6_eco_route.odb $(ECO)/6_eco_route2.odb; \
	  : > $(ECO_REPORTS)/route2/eco_route_rerouted.rpt; \
	fi
	cat $(ECO_REPORTS)/eco_route_rerouted.rpt $(ECO_REPORTS)/route2/eco_route_rerouted.rpt > $(ECO)/eco_rerouted.txt
	$(PYTHON) scripts/compare_routes.py $(TOP)/6_final.def $(ECO)/6_eco_route2.def --routed $(ECO)/eco_rerouted.txt \
	  --gone $(ECO)/eco_removed_nets.txt --watch $(ECO)/eco_clock_nets.txt --exact > $(ECO_REPORTS)/eco_route_release.rpt \
	  || { grep -v '^  listed' $(ECO_REPORTS)/eco_route_release.rpt | tail -20; exit 1; }
	grep -v '^  listed' $(ECO_REPORTS)/eco_route_release.rpt

# Extraction, timing and the final layout
# Setup and hold are checked on every path through a touched net.
ECO_FINAL_ENV = $(ECO_LAYOUT_ENV) ECO_ROUTED_DB=$(ECO)/6_eco_route2.odb ECO_ROUTED_DEF=$(ECO)/6_eco_route2.def \
  ECO_TOUCHED_LISTS="$(ECO)/eco_nets.txt $(ECO)/eco_hold_nets.txt $(ECO)/eco_rerouted.txt" \
  ECO_PLACE_REPORT=$(ECO_REPORTS)/eco_place.rpt
.PHONY: eco-final
eco-final: $(ECO)/6_final.odb

$(ECO)/stamps/eco: FORCE $(ECO)/6_eco_route2.odb $(ECO)/6_eco_route2.def $(ECO_REPORTS)/route2/eco_route_rerouted.rpt \
  $(ECO_REPORTS)/eco_place.rpt $(LANE_VIEWS)/rxa_lane_SS.lib $(LANE_VIEWS)/rxa_lane_FF.lib $(TOP_SDC_FILES) \
  flow/common/timing.tcl flow/ludhiana_rxa/settings.tcl flow/ludhiana_rxa/eco_moved.tcl flow/ludhiana_rxa/eco_final.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(ECO_FINAL_ENV) $(TOP_THREADS) $(KIT_SETTINGS))

$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef $(ECO_REPORTS)/final_timing.rpt &: $(ECO)/stamps/eco
	$(call layout,flow/ludhiana_rxa/eco_final.tcl,$(TOP_THREADS),$(ECO_FINAL_ENV),$(ECO)/logs/6_eco_final.log)

# GDS
# The partitions come from their own GDS of release 1.2, as for the top.
$(ECO)/stamps/gds: FORCE $(ECO)/6_final.def $(LANE_VIEWS)/rxa_lane.gds $(LANE_VIEWS)/rxa_lane.lef flow/common/gds.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(KIT_SETTINGS) $(GDS_TECH) $(GDS_CELLS) $(SRAM_LEF))

$(ECO)/6_final.gds: $(ECO)/stamps/gds
	$(call merge_gds,$(ECO)/6_final.def,$@,$(TOP_GDS_CELLS),$(ECO)/logs/6_gds.log,fakeregfile_.*,$(SRAM_LEF) $(LANE_VIEWS)/rxa_lane.lef)

# Hand-off views of the changed top
# As for the release's top: each corner's Liberty in a session of its own.
ECO_VIEWS := $(ECO)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/ludhiana_rxa,.gds .lef _SS.lib _TT.lib _FF.lib .v .spef .sdc)
ECO_VIEWS_ENV := BUILD_DIR=$(ECO) REPORTS_DIR=$(ECO_REPORTS) SDC=$(TOP_SDC) SDC_TIMING_VIEWS=1 VIEWS_DIR=$(ECO_VIEWS)
.PHONY: eco-views eco-finish
eco-views: $(ECO_VIEW_FILES)
eco-finish: eco-views $(ECO)/6_final.gds

$(ECO)/stamps/views: FORCE $(ECO)/6_final.odb $(ECO)/6_final.spef $(LANE_VIEWS)/rxa_lane_SS.lib \
  $(LANE_VIEWS)/rxa_lane_TT.lib $(LANE_VIEWS)/rxa_lane_FF.lib $(TOP_SDC_FILES) flow/ludhiana_rxa/views.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(ECO_VIEWS_ENV) $(TOP_THREADS) $(KIT_SETTINGS) $(LIBS_TT))

$(ECO_VIEWS)/ludhiana_rxa.lef $(ECO_VIEWS)/ludhiana_rxa_SS.lib $(ECO_VIEWS)/ludhiana_rxa.sdc &: $(ECO)/stamps/views
	$(call layout,flow/ludhiana_rxa/views.tcl,$(TOP_THREADS),$(ECO_VIEWS_ENV) CORNER=SS LIBS="$(LIBS_SS) $(SRAM_LIB) $(LANE_VIEWS)/rxa_lane_SS.lib",$(ECO)/logs/7_views_SS.log)

$(ECO_VIEWS)/ludhiana_rxa_FF.lib: $(ECO)/stamps/views
	$(call layout,flow/ludhiana_rxa/views.tcl,$(TOP_THREADS),$(ECO_VIEWS_ENV) CORNER=FF LIBS="$(LIBS_FF) $(SRAM_LIB) $(LANE_VIEWS)/rxa_lane_FF.lib",$(ECO)/logs/7_views_FF.log)

$(ECO_VIEWS)/ludhiana_rxa_TT.lib: $(ECO)/stamps/views
	$(call layout,flow/ludhiana_rxa/views.tcl,$(TOP_THREADS),$(ECO_VIEWS_ENV) CORNER=TT LIBS="$(LIBS_TT) $(SRAM_LIB) $(LANE_VIEWS)/rxa_lane_TT.lib",$(ECO)/logs/7_views_TT.log)

$(ECO_VIEWS)/ludhiana_rxa.gds: $(ECO)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/ludhiana_rxa.v: $(ECO)/6_final.v
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/ludhiana_rxa.spef: $(ECO)/6_final.spef
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

# Top that the hand-off and the project's figures take
# Release 1.3 hands off the changed top; SIGNED_TOP=$(TOP) gives release 1.2.
SIGNED_TOP ?= $(ECO)

# Picture of the changed top with the ECO's cells marked
.PHONY: eco-picture
eco-picture: $(ECO)/ludhiana_rxa_eco.png

$(ECO)/ludhiana_rxa_eco.png $(ECO)/ludhiana_rxa_eco_zoom.png &: $(ECO)/6_final.def $(ECO)/eco_cells.txt \
  $(LANE_VIEWS)/rxa_lane.lef flow/ludhiana_rxa/settings.tcl flow/ludhiana_rxa/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO)/6_final.def ECO_CELLS=$(ECO)/eco_cells.txt \
	  IMAGE_FILE=$(abspath $(ECO)/ludhiana_rxa_eco.png) IMAGE_ZOOM_FILE=$(abspath $(ECO)/ludhiana_rxa_eco_zoom.png) \
	  IMAGE_WIDTH=1600 LANE_LEF=$(LANE_VIEWS)/rxa_lane.lef \
	  $(OPENROAD) -gui -exit -no_init -no_splash -threads 4 flow/ludhiana_rxa/eco_picture.tcl \
	  2>&1 | tee $(ECO)/logs/eco_picture.log
	grep -q "^eco_picture: wrote" $(ECO)/logs/eco_picture.log
