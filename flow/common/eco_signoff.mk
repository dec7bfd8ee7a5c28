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
