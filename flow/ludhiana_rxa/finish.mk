# Top clock trunk

# The trunk is matched against the partitions' own trees, so the stage reads
# the routed partition's views and its mean core_clk arrival at each corner.
# The mean rx_clk arrival sets where the receive words are timed from.
# $(call lane_tree,CLOCK,CORNER) gives one mean in ps.
LANE_TREE_REPORT := $(LANE_REPORTS)/route_timing.rpt
lane_tree = $(shell awk '$$1 == "$(1)" && $$2 == "$(2)" {print $$5}' $(LANE_TREE_REPORT) 2>/dev/null)

TOP_CTS_ENV = $(TOP_LAYOUT_ENV) SHIFT_SDC=constraints/ludhiana_rxa.shift.sdc \
  LANE_LIB_SS=$(LANE_VIEWS)/rxa_lane_SS.lib LANE_LIB_FF=$(LANE_VIEWS)/rxa_lane_FF.lib \
  LANE_CLOCK_TREE_SS=$(call lane_tree,core_clk,SS) LANE_CLOCK_TREE_FF=$(call lane_tree,core_clk,FF) \
  LANE_RX_TREE_SS=$(call lane_tree,rx_clk,SS) LANE_RX_TREE_FF=$(call lane_tree,rx_clk,FF)

.PHONY: top-cts
top-cts: $(TOP)/5_cts.odb

$(TOP)/stamps/cts: FORCE $(TOP)/4_place.odb $(LANE_VIEWS)/rxa_lane_SS.lib $(LANE_VIEWS)/rxa_lane_FF.lib \
  $(LANE_TREE_REPORT) $(TOP_SDC_FILES) $(TOP_FLOW) flow/common/timing.tcl flow/ludhiana_rxa/cts.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(TOP_CTS_ENV) $(TOP_THREADS) $(KIT_SETTINGS))

$(TOP)/5_cts.odb $(TOP)/5_cts.def &: $(TOP)/stamps/cts
	$(call layout,flow/ludhiana_rxa/cts.tcl,$(TOP_THREADS),$(TOP_CTS_ENV),$(TOP)/logs/5_cts.log)
