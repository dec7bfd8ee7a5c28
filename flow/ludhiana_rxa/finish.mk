# Top clock trunk

# The trunk is matched against the partitions' own trees, so the stage reads
# the routed partition's views and its mean core_clk arrival at each corner.
# $(call lane_tree,CLOCK,CORNER) gives one mean in ps.
LANE_TREE_REPORT := $(LANE_REPORTS)/route_timing.rpt
lane_tree = $(shell awk '$$1 == "$(1)" && $$2 == "$(2)" {print $$5}' $(LANE_TREE_REPORT) 2>/dev/null)

TOP_CTS_ENV = $(TOP_LAYOUT_ENV) SHIFT_SDC=constraints/ludhiana_rxa.shift.sdc \
  HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" \
  LANE_LIB_SS=$(LANE_VIEWS)/rxa_lane_SS.lib LANE_LIB_FF=$(LANE_VIEWS)/rxa_lane_FF.lib \
  LANE_CLOCK_TREE_SS=$(call lane_tree,core_clk,SS) LANE_CLOCK_TREE_FF=$(call lane_tree,core_clk,FF)

.PHONY: top-cts
top-cts: $(TOP)/5_cts.odb

$(TOP)/stamps/cts: FORCE $(TOP)/4_place.odb $(LANE_VIEWS)/rxa_lane_SS.lib $(LANE_VIEWS)/rxa_lane_FF.lib \
  $(LANE_TREE_REPORT) $(TOP_SDC_FILES) $(TOP_FLOW) flow/common/timing.tcl flow/ludhiana_rxa/cts.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_CTS_ENV) $(TOP_THREADS) $(KIT_SETTINGS))

$(TOP)/5_cts.odb $(TOP)/5_cts.def &: $(TOP)/stamps/cts
	$(call layout,flow/ludhiana_rxa/cts.tcl,$(TOP_THREADS),$(TOP_CTS_ENV),$(TOP)/logs/5_cts.log)

# Routing, extraction and the final netlist
# As for the partition, the stage stops on overflow after global routing and
# on router markers after detailed routing.
TOP_ROUTE_ENV := $(TOP_LAYOUT_ENV) SHIFT_SDC=constraints/ludhiana_rxa.shift.sdc \
  HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" \
  LANE_LIB_SS=$(LANE_VIEWS)/rxa_lane_SS.lib LANE_LIB_FF=$(LANE_VIEWS)/rxa_lane_FF.lib

.PHONY: top-route top-eco top-final top-views top-finish top-final-image
top-route: $(TOP)/6_route.odb
top-eco: $(TOP)/6_final.odb
top-final: $(TOP)/6_final.gds
top-finish: top-cts top-route top-eco top-final top-views

$(TOP)/stamps/route: FORCE $(TOP)/5_cts.odb $(LANE_VIEWS)/rxa_lane_SS.lib $(LANE_VIEWS)/rxa_lane_FF.lib \
  $(TOP_SDC_FILES) $(TOP_FLOW) flow/common/timing.tcl flow/ludhiana_rxa/route.tcl flow/ludhiana_rxa/grid.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_ROUTE_ENV) $(TOP_THREADS) $(KIT_SETTINGS))

$(TOP)/6_route.odb $(TOP)/6_route.def $(TOP)/6_route.spef $(TOP_REPORTS)/route_timing.rpt &: $(TOP)/stamps/route
	$(call layout,flow/ludhiana_rxa/route.tcl,$(TOP_THREADS),$(TOP_ROUTE_ENV),$(TOP)/logs/6_route.log)

# Memory clocks on the routed layout
# A memory clocked more than its lead limit ahead of the top's registers
# moves its clock buffers down their tree, and only those nets are routed
# again.
$(TOP)/stamps/clock: FORCE $(TOP)/6_route.odb $(TOP)/6_route.spef $(LANE_VIEWS)/rxa_lane_SS.lib \
  $(LANE_VIEWS)/rxa_lane_FF.lib $(TOP_SDC_FILES) $(TOP_FLOW) flow/common/timing.tcl flow/ludhiana_rxa/memory_clocks.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_ROUTE_ENV) $(TOP_THREADS) $(KIT_SETTINGS))

$(TOP)/6_clock.odb $(TOP)/6_clock.spef $(TOP_REPORTS)/memory_clocks.rpt &: $(TOP)/stamps/clock
	$(call layout,flow/ludhiana_rxa/memory_clocks.tcl,$(TOP_THREADS),$(TOP_ROUTE_ENV),$(TOP)/logs/6_clock.log)

# Hold ECO on the routed layout
# Hold is repaired again on the extracted wires, and only the changed nets
# are routed again.
$(TOP)/stamps/eco: FORCE $(TOP)/6_clock.odb $(TOP)/6_clock.spef $(LANE_VIEWS)/rxa_lane_SS.lib \
  $(LANE_VIEWS)/rxa_lane_FF.lib $(TOP_SDC_FILES) $(TOP_FLOW) flow/common/timing.tcl flow/ludhiana_rxa/eco.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_ROUTE_ENV) $(TOP_THREADS) $(KIT_SETTINGS))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP_REPORTS)/final_timing.rpt &: $(TOP)/stamps/eco
	$(call layout,flow/ludhiana_rxa/eco.tcl,$(TOP_THREADS),$(TOP_ROUTE_ENV),$(TOP)/logs/6_eco.log)

# GDS
# The partitions come from their own GDS. The memories are the kit's stubs,
# which have no layout, so their cells stay empty.
TOP_GDS_CELLS := $(GDS_CELLS) $(LANE_VIEWS)/rxa_lane.gds

$(TOP)/stamps/gds: FORCE $(TOP)/6_final.def $(LANE_VIEWS)/rxa_lane.gds $(LANE_VIEWS)/rxa_lane.lef flow/common/gds.py
	$(call stamp,$@,$(filter-out FORCE,$^),$(KIT_SETTINGS) $(GDS_TECH) $(GDS_CELLS) $(SRAM_LEF))

$(TOP)/6_final.gds: $(TOP)/stamps/gds
	$(call merge_gds,$(TOP)/6_final.def,$@,$(TOP_GDS_CELLS),$(TOP)/logs/6_gds.log,fakeregfile_.*,$(SRAM_LEF) $(LANE_VIEWS)/rxa_lane.lef)

# Hand-off views
# Each corner's Liberty is written in a session of its own, from the
# constraints without the slow driving cell.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/ludhiana_rxa,.gds .lef _SS.lib _TT.lib _FF.lib .v .spef .sdc)
# The views take the functional constraints, with scan_en held at 0, which
# the layout flow leaves free.
TOP_VIEWS_ENV := BUILD_DIR=$(TOP) REPORTS_DIR=$(TOP_REPORTS) SDC=$(TOP_SDC) SDC_TIMING_VIEWS=1 VIEWS_DIR=$(TOP_VIEWS)
top-views: $(TOP_VIEW_FILES)

$(TOP)/stamps/views: FORCE $(TOP)/6_final.odb $(TOP)/6_final.spef $(LANE_VIEWS)/rxa_lane_SS.lib \
  $(LANE_VIEWS)/rxa_lane_TT.lib $(LANE_VIEWS)/rxa_lane_FF.lib $(TOP_SDC_FILES) flow/ludhiana_rxa/views.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_VIEWS_ENV) $(TOP_THREADS) $(KIT_SETTINGS) $(LIBS_TT))

$(TOP_VIEWS)/ludhiana_rxa.lef $(TOP_VIEWS)/ludhiana_rxa_SS.lib $(TOP_VIEWS)/ludhiana_rxa.sdc &: $(TOP)/stamps/views
	$(call layout,flow/ludhiana_rxa/views.tcl,$(TOP_THREADS),$(TOP_VIEWS_ENV) CORNER=SS LIBS="$(LIBS_SS) $(SRAM_LIB) $(LANE_VIEWS)/rxa_lane_SS.lib",$(TOP)/logs/7_views_SS.log)

$(TOP_VIEWS)/ludhiana_rxa_FF.lib: $(TOP)/stamps/views
	$(call layout,flow/ludhiana_rxa/views.tcl,$(TOP_THREADS),$(TOP_VIEWS_ENV) CORNER=FF LIBS="$(LIBS_FF) $(SRAM_LIB) $(LANE_VIEWS)/rxa_lane_FF.lib",$(TOP)/logs/7_views_FF.log)

$(TOP_VIEWS)/ludhiana_rxa_TT.lib: $(TOP)/stamps/views
	$(call layout,flow/ludhiana_rxa/views.tcl,$(TOP_THREADS),$(TOP_VIEWS_ENV) CORNER=TT LIBS="$(LIBS_TT) $(SRAM_LIB) $(LANE_VIEWS)/rxa_lane_TT.lib",$(TOP)/logs/7_views_TT.log)

$(TOP_VIEWS)/ludhiana_rxa.gds: $(TOP)/6_final.gds
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/ludhiana_rxa.v: $(TOP)/6_final.v
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/ludhiana_rxa.spef: $(TOP)/6_final.spef
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

# Picture of the routed top
top-final-image: $(TOP)/ludhiana_rxa_final.png
$(TOP)/ludhiana_rxa_final.png: $(TOP)/6_final.def $(LANE_VIEWS)/rxa_lane.lef flow/ludhiana_rxa/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/6_final.def IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=2400 \
	  LANE_LEF=$(LANE_VIEWS)/rxa_lane.lef \
	  $(OPENROAD) -gui -exit -no_init -no_splash flow/ludhiana_rxa/image.tcl 2>&1 | tee $(TOP)/logs/final_image.log
