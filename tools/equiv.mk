# Equivalence of routed netlists

# $(call equivalence,THREADS,ENVIRONMENT,LOG) runs tools/equiv.sh with the
# EQUIV_* variables of ENVIRONMENT, and fails unless the checker proves the
# netlist equal to the RTL.
equivalence = mkdir -p $(dir $(3)) && env THREADS=$(1) $(2) tools/equiv.sh 2>&1 | tee $(3)

EQUIV_SCRIPTS := tools/equiv.sh tools/equiv.yaml tools/remove_ports.py

# Lane partition
# Scan flops are held in their functional mode and the chain outputs are left
# out. The budget keeps a run that finds no answer under ten minutes.
LANE_EQUIV_THREADS := 4
LANE_EQUIV_ENV := EQUIV_TOP=rxa_lane EQUIV_RTL="$(LANE_RTL)" EQUIV_LIBS="$(LIBS_SS)" \
  EQUIV_STAGES=$(LANE)/synth_stages EQUIV_CLOCKS="core_clk rx_clk ring_clk" \
  EQUIV_SCAN_ENABLE=scan_en EQUIV_SCAN_OUTPUTS=scan_out EQUIV_WALL=540

.PHONY: lane-equiv lane-equiv-selftest
lane-equiv: $(LANE)/6_final.v $(LANE)/1_synth.v $(LANE_RTL) $(EQUIV_SCRIPTS)
	$(call equivalence,$(LANE_EQUIV_THREADS),$(LANE_EQUIV_ENV) EQUIV_NETLIST=$(LANE)/6_final.v \
	  EQUIV_WORK=$(LANE)/equiv EQUIV_REPORT=$(LANE_REPORTS)/equiv.rpt,$(LANE)/logs/equiv.log)

# Check on a bad input
# The first RVT AND2 of the routed netlist becomes an OR2, and the check must
# find the difference (exit 1), not merely stop without an answer.
lane-equiv-selftest: $(LANE)/6_final.v $(LANE)/1_synth.v $(LANE_RTL) $(EQUIV_SCRIPTS)
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(LANE)/6_final.v > $(LANE)/selftest_final.v
	if cmp -s $(LANE)/6_final.v $(LANE)/selftest_final.v; then \
	  echo "selftest: the netlist has no AND2 to change"; exit 1; fi
	status=0; \
	$(call equivalence,$(LANE_EQUIV_THREADS),$(LANE_EQUIV_ENV) EQUIV_NETLIST=$(LANE)/selftest_final.v \
	  EQUIV_WORK=$(LANE)/equiv_selftest EQUIV_REPORT=$(LANE_REPORTS)/equiv_selftest.rpt,$(LANE)/logs/equiv_selftest.log) \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "selftest: the equivalence check ended with exit $$status on the changed gate"; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT" $(LANE_REPORTS)/equiv_selftest.rpt
	echo "selftest: the equivalence check found the changed gate"

# Top level
# The partitions and memories are cells of their Liberty views on both sides.
TOP_EQUIV_THREADS := 4
TOP_EQUIV_ENV = EQUIV_TOP=ludhiana_rxa EQUIV_RTL="$(TOP_RTL)" \
  EQUIV_LIBS="$(LIBS_SS) $(SRAM_LIB) $(LANE_VIEWS)/rxa_lane_SS.lib" \
  EQUIV_STAGES=$(TOP)/synth_stages \
  EQUIV_CLOCKS="core_clk $(foreach lane,0 1 2 3 4 5 6 7,rx_clk$(lane)) ring_clk" \
  EQUIV_SCAN_ENABLE=scan_en EQUIV_SCAN_OUTPUTS=scan_out EQUIV_WALL=540

.PHONY: top-equiv
top-equiv: $(TOP)/6_final.v $(TOP)/1_synth.v $(TOP_RTL) $(LANE_VIEWS)/rxa_lane_SS.lib $(EQUIV_SCRIPTS)
	$(call equivalence,$(TOP_EQUIV_THREADS),$(TOP_EQUIV_ENV) EQUIV_NETLIST=$(TOP)/6_final.v \
	  EQUIV_WORK=$(TOP)/equiv EQUIV_REPORT=$(TOP_REPORTS)/equiv.rpt,$(TOP)/logs/equiv.log)
