# Revision 2.1 targets

# The metal-only change of revision 2.1 ran these at commit 8f89634, with
# flow/common/eco_src.mk, flow/*/spare_eco.mk, flow/common/eco_signoff.mk and
# flow/common/via_timing.mk included by the Makefile of that commit. The
# Makefile no longer includes this file.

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

.PHONY: regress-eco
# Revision 2.1: the same benches on the patched copy of the sources
regress-eco: eco-src
	$(REGRESS) --timeout $(REGRESS_TIMEOUT) --seeds $(REGRESS_SEEDS) --out $(REGRESS_OUT)_eco \
	  $(addprefix --only ,$(addsuffix @eco,$(REGRESS_BENCHES)))
