# Clock trunk report

# Each corner is read in a session of its own, with the partition's view of
# that corner, and the table of the documents is written from all three.
TRUNK_REPORTS := $(foreach corner,SS TT FF,$(TOP)/reports/trunk_$(corner).rpt)
TRUNK_TABLE := doc/clock_trunk_table.rst
TRUNK_WORK := $(TOP)/trunk_selftest
TRUNK_INPUTS := $(TOP)/6_final.def $(TOP)/6_final.spef $(LANE_VIEWS)/rxa_lane.lef

# $(call trunk_env,CORNER) gives the session's environment.
trunk_env = CORNER=$(1) LIBS="$(LIBS_$(1)) $(SRAM_LIB) $(LANE_VIEWS)/rxa_lane_$(1).lib" \
  MACRO_LEFS="$(SRAM_LEF) $(LANE_VIEWS)/rxa_lane.lef" \
  TRUNK_DEF=$(TOP)/6_final.def TRUNK_SPEF=$(TOP)/6_final.spef SDC=$(TOP_SDC)

# $(call trunk_run,ENVIRONMENT,LOG) runs the report and shows its progress.
trunk_run = $(call layout,scripts/trunk_report.tcl,$(CHECK_THREADS),$(1),$(2)) | grep -E '^(trunk_report|Error)'

.PHONY: trunk-report trunk-report-selftest
trunk-report: $(TRUNK_TABLE)

$(TOP)/reports/trunk_%.rpt: $(TRUNK_INPUTS) $(LANE_VIEWS)/rxa_lane_%.lib $(TOP_SDC_FILES) scripts/trunk_report.tcl
	@mkdir -p $(TOP)/reports $(TOP)/logs
	rm -f $@
	$(call trunk_run,$(call trunk_env,$*) REPORT=$@,$(TOP)/logs/trunk_$*.log)

$(TRUNK_TABLE): $(TRUNK_REPORTS) scripts/trunk_report.tcl
	$(call trunk_run,TRUNK_TABLE=$@ TRUNK_REPORTS=$(TOP)/reports TRUNK_COMMIT=$$(git rev-parse --short HEAD),\
	  $(TOP)/logs/trunk_table.log)

# Checks on bad inputs
# The report must fail on a copy of the routed layout with lane 3's gate
# renamed, and the table on a corner report cut before its legs.
trunk-report-selftest: $(TRUNK_INPUTS) $(LANE_VIEWS)/rxa_lane_SS.lib $(TOP)/reports/trunk_SS.rpt scripts/trunk_report.tcl
	@mkdir -p $(TRUNK_WORK)
	sed 's/u_cg_lane3\.u_icg /u_cg_lane3.u_xcg /' $(TOP)/6_final.def > $(TRUNK_WORK)/renamed.def
	grep -q 'u_cg_lane3\.u_xcg ' $(TRUNK_WORK)/renamed.def
	if $(call trunk_run,$(call trunk_env,SS) TRUNK_DEF=$(TRUNK_WORK)/renamed.def REPORT=$(TRUNK_WORK)/renamed.rpt,\
	  $(TRUNK_WORK)/renamed.log); then \
	  echo "selftest: the trunk report passed a layout without lane 3's gate"; exit 1; fi
	grep -q '^trunk_report: FAIL no regional gate u_cg_lane3.u_icg' $(TRUNK_WORK)/renamed.log
	echo "selftest: the trunk report failed the layout without lane 3's gate"
	for corner in SS TT FF; do sed '/^== legs/,$$d' $(TOP)/reports/trunk_SS.rpt > $(TRUNK_WORK)/trunk_$$corner.rpt; done
	if $(call trunk_run,TRUNK_TABLE=$(TRUNK_WORK)/table.rst TRUNK_REPORTS=$(TRUNK_WORK) TRUNK_COMMIT=selftest,\
	  $(TRUNK_WORK)/cut.log); then \
	  echo "selftest: the trunk table passed a report without legs"; exit 1; fi
	grep -q '^trunk_report: FAIL no section legs' $(TRUNK_WORK)/cut.log
	echo "selftest: the trunk table failed the report without legs"
