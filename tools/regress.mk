# Seed regression of the benches

# Every plusargs entry of the design bench and of both extra benches runs at
# REGRESS_SEEDS seeds, REGRESS_JOBS at a time, each stopped as hung after
# REGRESS_TIMEOUT seconds. The simulator builds each bench once.
REGRESS_JOBS := 8
REGRESS_SEEDS := 32
REGRESS_TIMEOUT := 300
REGRESS_OUT := build/regress
REGRESS := $(PYTHON) tools/regress.py --jobs $(REGRESS_JOBS) --timeout $(REGRESS_TIMEOUT)

.PHONY: regress regress-selftest
regress:
	$(REGRESS) --seeds $(REGRESS_SEEDS) --out $(REGRESS_OUT)

# Check on a bad input
# A copy of the RTL under build/ reads the lane STATUS lock bit inverted on
# the ring, and two seeds of one run of each bench must fail on it. A
# timeout shorter than any run must then class a run as hung; that run
# reuses the build of the bad copy.
SELFTEST_RTL := $(REGRESS_OUT)_selftest/rtl
SELFTEST_RUNS := --only ludhiana_rxa_tb:test=markers --only ludhiana_rxa_lanes_tb:test=lanes \
  --only rxa_lane_tb:test=lock,seed=3

regress-selftest:
	rm -rf $(SELFTEST_RTL)
	mkdir -p $(SELFTEST_RTL)
	cp rtl/*.sv $(SELFTEST_RTL)/
	sed -i "/STATUS: read_value/s/status_shadow}/status_shadow ^ 11'h1}/" $(SELFTEST_RTL)/rxa_lane_ring_node.sv
	if cmp -s rtl/rxa_lane_ring_node.sv $(SELFTEST_RTL)/rxa_lane_ring_node.sv; then \
	  echo "selftest: the STATUS read was not found in the ring node"; exit 1; fi
	if $(REGRESS) --rtl $(SELFTEST_RTL) --seeds 2 $(SELFTEST_RUNS) --out $(REGRESS_OUT)_selftest/fault; then \
	  echo "selftest: the regression passed an inverted STATUS bit"; exit 1; fi
	for bench in ludhiana_rxa_tb ludhiana_rxa_lanes_tb rxa_lane_tb; do \
	  runs=$$(awk -F'\t' -v bench=$$bench '$$1 == bench' $(REGRESS_OUT)_selftest/fault/regress.tsv | wc -l); \
	  failed=$$(awk -F'\t' -v bench=$$bench '$$1 == bench && $$4 == "FAIL"' $(REGRESS_OUT)_selftest/fault/regress.tsv | wc -l); \
	  if [ "$$runs" -ne 2 ] || [ "$$failed" -ne 2 ]; then \
	    echo "selftest: $$bench failed $$failed of $$runs runs on the inverted STATUS bit, not 2 of 2"; exit 1; fi; \
	  echo "selftest: $$bench failed both seeds on the inverted STATUS bit"; \
	done
	if $(PYTHON) tools/regress.py --jobs $(REGRESS_JOBS) --timeout 0.5 --rtl $(SELFTEST_RTL) --seeds 1 \
	  --only ludhiana_rxa_tb:test=markers --out $(REGRESS_OUT)_selftest/fault; then \
	  echo "selftest: the regression passed a run stopped by its timeout"; exit 1; fi
	grep -q "	HUNG	" $(REGRESS_OUT)_selftest/fault/regress.tsv
	echo "selftest: the regression classed a run stopped by its timeout as hung"
