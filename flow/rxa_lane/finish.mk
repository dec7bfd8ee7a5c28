# Lane clock trees, routing, GDS and views

LANE_FINISH_FLOW := $(LANE_FLOW) flow/common/timing.tcl
LANE_FINISH_ENV := $(LANE_LAYOUT_ENV) SHIFT_SDC=constraints/rxa_lane.shift.sdc
LANE_VIEWS := $(LANE)/views
LANE_VIEW_FILES := $(addprefix $(LANE_VIEWS)/rxa_lane,.gds .lef _SS.lib _TT.lib _FF.lib .v .spef .sdc)

.PHONY: lane-cts lane-route lane-final lane-views lane-finish
lane-cts: $(LANE)/5_cts.odb
lane-route: $(LANE)/6_final.odb
lane-final: $(LANE)/6_final.gds
lane-views: $(LANE_VIEW_FILES)
lane-finish: lane-cts lane-route lane-final lane-views

# Clock trees
$(LANE)/stamps/cts: FORCE $(LANE)/4_place.odb $(LANE_SDC_FILES) $(LANE_FINISH_FLOW) flow/rxa_lane/cts.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_FINISH_ENV) $(LANE_THREADS) $(KIT_SETTINGS))

$(LANE)/5_cts.odb $(LANE)/5_cts.def &: $(LANE)/stamps/cts
	$(call layout,flow/rxa_lane/cts.tcl,$(LANE_THREADS),$(LANE_FINISH_ENV),$(LANE)/logs/5_cts.log)

# Routing, extraction and the final netlist
# The stage stops on overflow after global routing, and on router markers or
# antenna violations after detailed routing.
$(LANE)/stamps/route: FORCE $(LANE)/5_cts.odb $(LANE_SDC_FILES) $(LANE_FINISH_FLOW) flow/rxa_lane/route.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_FINISH_ENV) $(LANE_THREADS) $(KIT_SETTINGS))

$(LANE)/6_route.odb $(LANE)/6_route.def $(LANE)/6_route.v $(LANE)/6_route.spef $(LANE_REPORTS)/route_timing.rpt &: $(LANE)/stamps/route
	$(call layout,flow/rxa_lane/route.tcl,$(LANE_THREADS),$(LANE_FINISH_ENV),$(LANE)/logs/6_route.log)

# Setup ECO on the routed layout
# Cells of register-to-register paths under the partition's setup margin
# take their SLVT twins, which changes no wire; cells on port paths keep
# their flavour, so that the timing views do not change.
$(LANE)/stamps/eco: FORCE $(LANE)/6_route.odb $(LANE)/6_route.spef $(LANE_SDC_FILES) $(LANE_FINISH_FLOW) flow/rxa_lane/eco.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_FINISH_ENV) $(LANE_THREADS) $(KIT_SETTINGS))

$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef $(LANE_REPORTS)/eco_timing.rpt &: $(LANE)/stamps/eco
	$(call layout,flow/rxa_lane/eco.tcl,$(LANE_THREADS),$(LANE_FINISH_ENV),$(LANE)/logs/6_eco.log)

# GDS
# KLayout places the kit's cell layouts under the routed DEF.
KLAYOUT := klayout
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(call merge_gds,DEF,GDS,CELL_GDS,LOG[,EMPTY[,LEFS]]) merges with the kit's
# LEFs and any further LEFS. The cells that the expression EMPTY names may
# stay without a layout, such as the top's memory stubs.
merge_gds = $(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(1) -rd gds_file=$(2) \
  -rd tech=$(GDS_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(6)" -rd cells="$(3)" \
  $(if $(5),-rd empty='$(5)') 2>&1 | tee $(4)

$(LANE)/stamps/gds: FORCE $(LANE)/6_final.def flow/common/gds.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(KIT_SETTINGS) $(GDS_TECH) $(GDS_CELLS))

$(LANE)/6_final.gds: $(LANE)/stamps/gds
	$(call merge_gds,$(LANE)/6_final.def,$@,$(GDS_CELLS),$(LANE)/logs/6_gds.log)

# Timing views and abstract
# Each corner's Liberty is written in a session of its own, from the
# constraints without the slow driving cell.
LANE_VIEWS_ENV := $(LANE_LAYOUT_ENV) SDC_TIMING_VIEWS=1 VIEWS_DIR=$(LANE_VIEWS)

$(LANE)/stamps/views: FORCE $(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE_SDC_FILES) flow/rxa_lane/views.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(LANE_VIEWS_ENV) $(LANE_THREADS) $(KIT_SETTINGS) $(LIBS_TT))

$(LANE_VIEWS)/rxa_lane.lef $(LANE_VIEWS)/rxa_lane_SS.lib $(LANE_VIEWS)/rxa_lane.sdc &: $(LANE)/stamps/views
	$(call layout,flow/rxa_lane/views.tcl,$(LANE_THREADS),$(LANE_VIEWS_ENV) CORNER=SS LIBS="$(LIBS_SS)",$(LANE)/logs/7_views_SS.log)

$(LANE_VIEWS)/rxa_lane_FF.lib: $(LANE)/stamps/views
	$(call layout,flow/rxa_lane/views.tcl,$(LANE_THREADS),$(LANE_VIEWS_ENV) CORNER=FF LIBS="$(LIBS_FF)",$(LANE)/logs/7_views_FF.log)

$(LANE_VIEWS)/rxa_lane_TT.lib: $(LANE)/stamps/views
	$(call layout,flow/rxa_lane/views.tcl,$(LANE_THREADS),$(LANE_VIEWS_ENV) CORNER=TT LIBS="$(LIBS_TT)",$(LANE)/logs/7_views_TT.log)

# Layout, netlist and parasitics
$(LANE_VIEWS)/rxa_lane.gds: $(LANE)/6_final.gds
	@mkdir -p $(LANE_VIEWS)
	cp $< $@

$(LANE_VIEWS)/rxa_lane.v: $(LANE)/6_final.v
	@mkdir -p $(LANE_VIEWS)
	cp $< $@

$(LANE_VIEWS)/rxa_lane.spef: $(LANE)/6_final.spef
	@mkdir -p $(LANE_VIEWS)
	cp $< $@

# Sign-off timing of the routed partition
.PHONY: lane-signoff-timing
lane-signoff-timing: $(LANE)/6_final.def $(LANE)/6_final.gds
	signoff run signoff/rxa_lane.toml --only slack,electrical,clocks --out $(SIGNOFF_OUT)/rxa_lane_timing -j $(LANE_THREADS)

# Checks on bad inputs
# Routing must stop ahead of detailed routing when global routing overflows,
# and the GDS merge must refuse cells whose layout it lacks. The overflow
# comes from a copy of the clock trees routed with 85% of every layer held
# back, and the missing layouts from merging with the RVT cells alone.
LANE_SELFTEST := $(LANE)/selftest

.PHONY: lane-finish-selftest
lane-finish-selftest: $(LANE)/5_cts.odb $(LANE)/6_final.def
	@mkdir -p $(LANE_SELFTEST) $(LANE)/logs
	cp $(LANE)/5_cts.odb $(LANE_SELFTEST)/5_cts.odb
	if $(call layout,flow/rxa_lane/route.tcl,$(LANE_THREADS),$(LANE_FINISH_ENV) BUILD_DIR=$(LANE_SELFTEST) REPORTS_DIR=$(LANE_SELFTEST) ROUTE_ADJUSTMENT=0.85,$(LANE)/logs/selftest_route.log) > /dev/null; then \
	  echo "selftest: routing went on past an overflow"; exit 1; fi
	grep -q "^route: global routing left [0-9]* overflowing" $(LANE)/logs/selftest_route.log
	test ! -e $(LANE_SELFTEST)/6_route.odb
	echo "selftest: routing stopped on the overflow"
	if $(call merge_gds,$(LANE)/6_final.def,$(LANE_SELFTEST)/missing.gds,$(firstword $(GDS_CELLS)),$(LANE)/logs/selftest_gds.log) > /dev/null; then \
	  echo "selftest: the GDS merge passed cells without a layout"; exit 1; fi
	grep -q "^gds: [0-9]* cells have no layout" $(LANE)/logs/selftest_gds.log
	echo "selftest: the GDS merge refused the cells without a layout"

# Picture of the routed partition
.PHONY: lane-final-image
lane-final-image: $(LANE)/rxa_lane_final.png
$(LANE)/rxa_lane_final.png: $(LANE)/6_final.def flow/rxa_lane/image.tcl
	@mkdir -p $(LANE)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LANE)/6_final.def IMAGE_FILE=$(abspath $@) \
	  $(OPENROAD) -gui -exit -no_init -no_splash flow/rxa_lane/image.tcl 2>&1 | tee $(LANE)/logs/final_image.log
