# Seed regression of the benches

# Every plusargs entry of the three benches runs at REGRESS_SEEDS seeds,
# REGRESS_JOBS at a time, each stopped as hung after REGRESS_TIMEOUT
# seconds. The simulator builds each bench once.
REGRESS_JOBS := 8
REGRESS_SEEDS := 96
REGRESS_TIMEOUT := 300
REGRESS_OUT := build/regress
REGRESS := $(PYTHON) tools/regress.py --jobs $(REGRESS_JOBS)
REGRESS_BENCHES := ludhiana_rxa_tb ludhiana_rxa_lanes_tb rxa_lane_tb

.PHONY: regress regress-selftest
regress:
	$(REGRESS) --timeout $(REGRESS_TIMEOUT) --seeds $(REGRESS_SEEDS) --out $(REGRESS_OUT) \
	  $(addprefix --only ,$(REGRESS_BENCHES))

# Check on a bad input
# A copy of the RTL reads the lane STATUS lock bit inverted on the ring,
# and both seeds of one run of each bench must fail on it.
SELFTEST_OUT := $(REGRESS_OUT)_selftest
SELFTEST_BENCHES := ludhiana_rxa_tb ludhiana_rxa_lanes_tb rxa_lane_tb
SELFTEST_RUNS := --only ludhiana_rxa_tb:test=markers --only ludhiana_rxa_lanes_tb:test=lanes --only rxa_lane_tb:test=lock,seed=3

# The hang check runs the longest run (search, 5 to 13 s) on the good build
# with a timeout far below its length, so only the timeout can stop it.
# It shares the regression's builds to avoid a second build of the bench.
HANG_RUN := ludhiana_rxa_tb:test=search
HANG_TIMEOUT := 0.5

# The bench builds under $(SELFTEST_OUT) are kept, since each rebuilds on
# any change of its sources.
regress-selftest:
	rm -rf $(SELFTEST_OUT)/rtl $(SELFTEST_OUT)/fault/logs $(SELFTEST_OUT)/hang
	rm -f $(SELFTEST_OUT)/fault/regress.tsv
	mkdir -p $(SELFTEST_OUT)/rtl
	cp rtl/*.sv $(SELFTEST_OUT)/rtl/
	sed -i "/STATUS: read_value/s/status_shadow}/status_shadow ^ 11'h1}/" $(SELFTEST_OUT)/rtl/rxa_lane_ring_node.sv
	if cmp -s rtl/rxa_lane_ring_node.sv $(SELFTEST_OUT)/rtl/rxa_lane_ring_node.sv; then \
	  echo "selftest: the STATUS read was not found"; exit 1; fi

# Run the faulty copies
	if $(REGRESS) --timeout $(REGRESS_TIMEOUT) --rtl $(SELFTEST_OUT)/rtl \
	  --seeds 2 $(SELFTEST_RUNS) --out $(SELFTEST_OUT)/fault; then \
	  echo "selftest: the regression passed an inverted STATUS bit"; exit 1; fi
	for bench in $(SELFTEST_BENCHES); do \
	  runs=$$(awk -F'\t' -v bench=$$bench '$$1 == bench' $(SELFTEST_OUT)/fault/regress.tsv | wc -l); \
	  failed=$$(awk -F'\t' -v bench=$$bench '$$1 == bench && $$4 == "FAIL"' $(SELFTEST_OUT)/fault/regress.tsv | wc -l); \
	  if [ "$$runs" -ne 2 ] || [ "$$failed" -ne 2 ]; then \
	    echo "selftest: $$bench failed $$failed of $$runs runs on the inverted STATUS bit, not 2 of 2"; exit 1; fi; \
	  echo "selftest: $$bench failed both seeds on the inverted STATUS bit"; \
	done

# Stop a good run by its timeout
	if $(REGRESS) --timeout $(HANG_TIMEOUT) --seeds 1 --only $(HANG_RUN) \
	  --builds $(REGRESS_OUT)/build --out $(SELFTEST_OUT)/hang; then \
	  echo "selftest: the regression passed a run stopped by its timeout"; exit 1; fi
	classes=$$(awk -F'\t' 'NR > 1 { print $$4 }' $(SELFTEST_OUT)/hang/regress.tsv | sort | uniq -c | xargs); \
	if [ "$$classes" != "1 HUNG" ]; then \
	  echo "selftest: a run stopped by its timeout was classed '$$classes', not '1 HUNG'"; exit 1; fi
	echo "selftest: the regression classed a run stopped by its timeout as hung"
