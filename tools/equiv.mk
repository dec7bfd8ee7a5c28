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

# Revision 2.1
# The ECO'd netlists against the patched RTL, with the synthesis stages of
# the patched RTL.
.PHONY: lane-eco-equiv top-eco-equiv
lane-eco-equiv: $(LANE_ECO)/6_final.v $(LANE_ECO)/1_synth.v $(ECO_SRC)/applied $(EQUIV_SCRIPTS)
	$(call equivalence,$(LANE_EQUIV_THREADS),$(LANE_EQUIV_ENV) EQUIV_RTL="$(LANE_ECO_RTL)" \
	  EQUIV_STAGES=$(LANE_ECO)/synth_stages EQUIV_NETLIST=$(LANE_ECO)/6_final.v \
	  EQUIV_WORK=$(LANE_ECO)/equiv EQUIV_REPORT=$(LANE_ECO_REPORTS)/equiv.rpt,$(LANE_ECO)/logs/equiv.log)

# The spare flops that register a port's lane loss take the RTL register's
# name in the checker's copy; eco/ludhiana_rxa.registers pairs each gate of
# the change list with its register, and the ECO stage's report names the
# spare that each gate took.
TOP_ECO_RENAME := $(TOP_ECO)/equiv_rename.txt

$(TOP_ECO_RENAME): $(TOP_ECO_REPORTS)/spare_eco_cells.rpt eco/ludhiana_rxa.registers
	awk 'NR == FNR { if ($$1 !~ /^#/) spare[$$1] = $$3; next } !/^#/ && NF == 2 { \
	  if (!($$1 in spare)) { print "equiv: no spare for " $$1 > "/dev/stderr"; exit 1 } print spare[$$1], $$2 }' \
	  $(TOP_ECO_REPORTS)/spare_eco_cells.rpt eco/ludhiana_rxa.registers > $@

top-eco-equiv: $(TOP_ECO)/6_final.v $(TOP_ECO)/1_synth.v $(ECO_SRC)/applied $(LANE_ECO_VIEWS)/rxa_lane_SS.lib $(EQUIV_SCRIPTS) \
  tools/rename_instances.py $(TOP_ECO_RENAME)
	$(call equivalence,$(TOP_EQUIV_THREADS),$(TOP_EQUIV_ENV) EQUIV_RTL="$(TOP_ECO_RTL)" EQUIV_RENAME=$(TOP_ECO_RENAME) \
	  EQUIV_LIBS="$(LIBS_SS) $(SRAM_LIB) $(LANE_ECO_VIEWS)/rxa_lane_SS.lib" \
	  EQUIV_STAGES=$(TOP_ECO)/synth_stages EQUIV_NETLIST=$(TOP_ECO)/6_final.v \
	  EQUIV_WORK=$(TOP_ECO)/equiv EQUIV_REPORT=$(TOP_ECO_REPORTS)/equiv.rpt,$(TOP_ECO)/logs/equiv.log)
