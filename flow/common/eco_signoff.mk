# Revision 2.1: hand-off and figures of the ECO'd levels

# The hand-off, flat timing and clock figures of release 2.0 run again on
# the ECO'd partition and top, into a hand-off folder of their own.
HANDOFF_ECO := build/handoff_eco
ECO_HANDOFF_SETTINGS = HANDOFF=$(HANDOFF_ECO) HANDOFF_LANE_BUILD=$(LANE_ECO) HANDOFF_TOP_BUILD=$(TOP_ECO) \
  HANDOFF_VIEWS_ENV_rxa_lane="$(LANE_ECO_VIEWS_ENV)" HANDOFF_VIEWS_ENV_ludhiana_rxa="$(TOP_ECO_VIEWS_ENV)"
ECO_MEASURE_SETTINGS = MEASURE_TOP=$(TOP_ECO) MEASURE_LANE=$(LANE_ECO) MEASURE_HANDOFF=$(HANDOFF_ECO)

.PHONY: eco-handoff-check eco-handoff-ports eco-flat-timing eco-clock-figures eco-scan-sim
eco-handoff-check: lane-eco top-eco
	$(MAKE) handoff-check $(ECO_HANDOFF_SETTINGS)

eco-handoff-ports: lane-eco top-eco
	$(MAKE) handoff-ports $(ECO_HANDOFF_SETTINGS)

eco-flat-timing: lane-eco top-eco
	$(MAKE) flat-timing $(ECO_HANDOFF_SETTINGS) $(ECO_MEASURE_SETTINGS)

eco-clock-figures: lane-eco top-eco
	$(MAKE) clock-figures $(ECO_HANDOFF_SETTINGS) $(ECO_MEASURE_SETTINGS)

# Scan shift through every chain of both ECO'd netlists
eco-scan-sim: $(LANE_ECO)/6_final.v $(TOP_ECO)/6_final.v $(LANE)/4_place.v $(TOP)/4_place.v tests/scan/run.py
	$(PYTHON) tests/scan/run.py --lane-netlist $(LANE_ECO)/6_final.v --top-netlist $(TOP_ECO)/6_final.v --work work_scan_eco

# Release 2.0's routed layouts
# The ECO starts from release 2.0's routed databases, which the flow of
# release 2.0 rebuilds. Their DEF, netlists and GDS must equal those of the
# recorded run S12, whose hashes stand in eco/base_2_0.sha256; make
# eco-base-hashes wrote that file from S12's build.
ECO_BASE_FILES := $(foreach level,$(LANE) $(TOP),$(addprefix $(level)/6_final,.def .v .gds))
ECO_BASE_HASHES := eco/base_2_0.sha256

.PHONY: eco-base-check eco-base-hashes eco-base-selftest
eco-base-check: $(ECO_BASE_FILES)
	grep -v '^#' $(ECO_BASE_HASHES) | sha256sum --check --strict -
	@echo "eco-base-check: the routed layouts are release 2.0's byte for byte"

eco-base-hashes:
	{ echo "# Release 2.0's routed layouts (run S12), written by make eco-base-hashes"; sha256sum $(ECO_BASE_FILES); } > $(ECO_BASE_HASHES)

# Check on a bad input
# A copy of the partition's DEF with one more comment line must fail.
ECO_BASE_SELFTEST := build/eco_base_selftest
eco-base-selftest: $(ECO_BASE_FILES)
	@mkdir -p $(ECO_BASE_SELFTEST)
	{ cat $(LANE)/6_final.def; echo "# changed"; } > $(ECO_BASE_SELFTEST)/6_final.def
	grep -v '^#' $(ECO_BASE_HASHES) | sed 's|$(LANE)/6_final.def|$(ECO_BASE_SELFTEST)/6_final.def|' > $(ECO_BASE_SELFTEST)/hashes
	if sha256sum --check --strict $(ECO_BASE_SELFTEST)/hashes > $(ECO_BASE_SELFTEST)/check.log 2>&1; then \
	  echo "selftest: the base check passed a changed DEF"; exit 1; fi
	grep -q "$(ECO_BASE_SELFTEST)/6_final.def: FAILED" $(ECO_BASE_SELFTEST)/check.log
	echo "selftest: the base check failed the changed DEF"

# Floorplan check on the ECO'd layouts
# The check judges placed layouts. On a routed DEF it reads the fillers as
# cells, so utilization fails on release 2.0's routed layouts too, and a
# spare gate that carries the change is off its tie nets, so spare_ties
# fails for its group. The ECO'd layouts must fail those two items and no
# other.
ECO_FLOORPLAN_EXPECTED := spare_ties utilization
eco_floorplan_items = grep '^FAIL' $(1) | sed 's/^FAIL \([a-z_]*\).*/\1/' | sort -u | xargs

.PHONY: eco-floorplan-check
eco-floorplan-check: $(LANE_ECO)/6_final.def $(TOP_ECO)/6_final.def $(LANE_ECO_VIEWS)/rxa_lane.lef
	$(call layout,scripts/check_floorplan.tcl,$(CHECK_THREADS),$(call lane_check_env,$(LANE_ECO)/6_final.def,$(LANE_ECO_REPORTS)/check_floorplan.rpt),$(LANE_ECO)/logs/check_floorplan.log) > /dev/null || true
	$(call layout,scripts/check_floorplan.tcl,$(CHECK_THREADS),LEVEL=ludhiana_rxa CHECK_DEF=$(TOP_ECO)/6_final.def CHECK_REPORT=$(TOP_ECO_REPORTS)/check_floorplan.rpt CHECK_LEFS="$(SRAM_LEF) $(LANE_ECO_VIEWS)/rxa_lane.lef",$(TOP_ECO)/logs/check_floorplan.log) > /dev/null || true
	@for report in $(LANE_ECO_REPORTS)/check_floorplan.rpt $(TOP_ECO_REPORTS)/check_floorplan.rpt; do \
	  test -s $$report || { echo "eco-floorplan-check: $$report is missing"; exit 1; }; \
	  items="$$($(call eco_floorplan_items,$$report))"; \
	  grep '^FAIL spare_ties' $$report; \
	  if [ "$$items" != "$(ECO_FLOORPLAN_EXPECTED)" ]; then \
	    echo "eco-floorplan-check: $$report fails '$$items', not '$(ECO_FLOORPLAN_EXPECTED)'"; exit 1; fi; \
	  echo "eco-floorplan-check: $$report passes $$(grep -c '^PASS' $$report) items and fails only $$items"; \
	done

# Pictures of the changed nets (yellow) and the spares that carry them (red),
# with the other spares in blue
.PHONY: eco-pictures
eco-pictures: $(LANE_ECO)/rxa_lane_eco.png $(TOP_ECO)/ludhiana_rxa_eco.png

# The top's close-ups take each port's deskew and the groups next to it.
TOP_ECO_ZOOMS = IMAGE_ZOOMS="$(abspath $(TOP_ECO))/ludhiana_rxa_eco_port0.png 195 45 300 97.7 \
  $(abspath $(TOP_ECO))/ludhiana_rxa_eco_port1.png 490 45 580 97.7"

# $(call eco_picture,DEF,NETS,CELLS,EXTRA_LEFS,IMAGE,LOG[,SETTINGS])
eco_picture = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) ECO_NETS=$(2) ECO_CELLS=$(3) EXTRA_LEFS="$(4)" \
  IMAGE_FILE=$(abspath $(5)) IMAGE_WIDTH=1600 $(7) \
  $(OPENROAD) -gui -exit -no_init -no_splash -threads 4 flow/common/spare_eco_picture.tcl 2>&1 | tee $(6); \
  grep -q "^spare_eco_picture: wrote" $(6)

$(LANE_ECO)/rxa_lane_eco.png: $(LANE_ECO)/6_final.def $(LANE_ECO)/5_spare_nets.txt $(LANE_ECO)/5_spare_cells.txt flow/common/spare_eco_picture.tcl
	$(call eco_picture,$(LANE_ECO)/6_final.def,$(LANE_ECO)/5_spare_nets.txt,$(LANE_ECO)/5_spare_cells.txt,,$@,$(LANE_ECO)/logs/picture.log)

$(TOP_ECO)/ludhiana_rxa_eco.png: $(TOP_ECO)/6_final.def $(TOP_ECO)/5_spare_nets.txt $(TOP_ECO)/5_spare_cells.txt \
  $(LANE_ECO_VIEWS)/rxa_lane.lef flow/common/spare_eco_picture.tcl
	$(call eco_picture,$(TOP_ECO)/6_final.def,$(TOP_ECO)/5_spare_nets.txt,$(TOP_ECO)/5_spare_cells.txt,$(SRAM_LEF) $(LANE_ECO_VIEWS)/rxa_lane.lef,$@,$(TOP_ECO)/logs/picture.log,$(TOP_ECO_ZOOMS))
