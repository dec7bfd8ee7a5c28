# ECO routing of the top

# The test case is made from a routed top, by default this checkout's own.
# Neither it nor the partition views are prerequisites, so that these targets
# never start the layout stages. Give ECO_CASE_ODB and ECO_LANE_VIEWS to work
# from another build.
ECO_ROUTE := build/eco_route
ECO_CASE := $(ECO_ROUTE)/case
ECO_CASE_ODB ?= $(TOP)/6_final.odb
ECO_LANE_VIEWS ?= $(LANE_VIEWS)
ECO_ROUTE_THREADS := 6
ECO_ROUTE_SCRIPTS := flow/ludhiana_rxa/eco_route.tcl flow/ludhiana_rxa/settings.tcl \
  scripts/def_nets.py scripts/splice_routes.py scripts/compare_routes.py

# $(call eco_case_env,FOLDER) gives the case builder's environment.
eco_case_env = CASE_DIR=$(1) CASE_ODB=$(ECO_CASE_ODB) LANE_LIB=$(ECO_LANE_VIEWS)/rxa_lane_SS.lib

# $(call eco_route_env,INPUT,NETS,FOLDER) gives the routing environment.
eco_route_env = ECO_ROUTE_INPUT=$(1) ECO_ROUTE_NETS=$(2) ECO_ROUTE_DEF=$(3)/eco_route.def \
  ECO_ROUTE_ODB=$(3)/eco_route.odb REPORTS_DIR=$(3)/reports LANE_LEF=$(ECO_LANE_VIEWS)/rxa_lane.lef PYTHON=$(PYTHON)

.PHONY: eco-route-case eco-route eco-route-plain eco-route-selftest
eco-route-case: $(ECO_CASE)/eco_case.def
eco-route: $(ECO_ROUTE)/eco_route.def

# Test case
# About 200 new cells and the wires taken off every net whose pins changed.
$(ECO_CASE)/eco_case.def $(ECO_CASE)/eco_nets.txt $(ECO_CASE)/eco_watch.txt &: tests/cases/eco_route_case.tcl
	@test -f $(ECO_CASE_ODB) || { echo "eco-route-case: no routed top at $(ECO_CASE_ODB)"; exit 1; }
	@test -f $(ECO_LANE_VIEWS)/rxa_lane_SS.lib || { echo "eco-route-case: no partition views in $(ECO_LANE_VIEWS)"; exit 1; }
	$(call layout,tests/cases/eco_route_case.tcl,$(ECO_ROUTE_THREADS),$(call eco_case_env,$(ECO_CASE)),$(ECO_ROUTE)/logs/case.log)

# Route the case's changed nets with every other net held
$(ECO_ROUTE)/eco_route.def: $(ECO_CASE)/eco_case.def $(ECO_CASE)/eco_nets.txt $(ECO_ROUTE_SCRIPTS)
	$(call layout,flow/ludhiana_rxa/eco_route.tcl,$(ECO_ROUTE_THREADS),\
	  $(call eco_route_env,$(ECO_CASE)/eco_case.def,$(ECO_CASE)/eco_nets.txt,$(ECO_ROUTE)),$(ECO_ROUTE)/logs/eco_route.log)
	$(PYTHON) scripts/compare_routes.py $(ECO_CASE)/eco_case.def $@ --routed $(ECO_ROUTE)/reports/eco_route_rerouted.rpt \
	  --watch $(ECO_CASE)/eco_watch.txt --exact | grep -v '^  listed'

# The hold ECO stage's plain incremental route on the same case
# This records how many held nets the router moves. It ends without error
# whatever that count, and fails only when no count was made.
eco-route-plain: $(ECO_CASE)/eco_case.def
	$(call layout,tests/cases/eco_route_case.tcl,$(ECO_ROUTE_THREADS),\
	  $(call eco_case_env,$(ECO_ROUTE)/plain) CASE_PLAIN_ROUTE=1,$(ECO_ROUTE)/logs/plain.log) > /dev/null
	cmp $(ECO_CASE)/eco_case.def $(ECO_ROUTE)/plain/eco_case.def
	$(PYTHON) scripts/compare_routes.py $(ECO_CASE)/eco_case.def $(ECO_ROUTE)/plain/plain_route.def \
	  --routed $(ECO_CASE)/eco_nets.txt --watch $(ECO_CASE)/eco_watch.txt > $(ECO_ROUTE)/logs/plain_compare.log || true
	grep '^compare_routes: [ 0-9]\|^  watched' $(ECO_ROUTE)/logs/plain_compare.log
	grep -q '^compare_routes: [0-9]* nets whose wires or pins differ' $(ECO_ROUTE)/logs/plain_compare.log

# Checks on bad inputs
# The comparison must fail on the routed case with one wire of a held trunk
# net moved, the splice on a net list that leaves out a routed net, and the
# routing must stop on markers when it may release no held net.
eco-route-selftest: $(ECO_ROUTE)/eco_route.def
	$(PYTHON) tests/cases/move_held_wire.py $(ECO_ROUTE)/eco_route.def $(ECO_ROUTE)/selftest_moved.def lane1_stage2_13640
	if $(PYTHON) scripts/compare_routes.py $(ECO_CASE)/eco_case.def $(ECO_ROUTE)/selftest_moved.def \
	  --routed $(ECO_ROUTE)/reports/eco_route_rerouted.rpt --exact > $(ECO_ROUTE)/logs/selftest_moved.log; then \
	  echo "selftest: the comparison passed a moved trunk wire"; exit 1; fi
	grep -q "^compare_routes: held net lane1_stage2_13640 rewired" $(ECO_ROUTE)/logs/selftest_moved.log
	echo "selftest: the comparison failed the moved trunk wire"
	sed '/^_00001_$$/d' $(ECO_ROUTE)/reports/eco_route_rerouted.rpt > $(ECO_ROUTE)/selftest_short_list.txt
	if $(PYTHON) scripts/splice_routes.py $(ECO_CASE)/eco_case.def $(ECO_ROUTE)/eco_route_work/routed.def \
	  $(ECO_ROUTE)/selftest_short_list.txt $(ECO_ROUTE)/selftest_spliced.def > $(ECO_ROUTE)/logs/selftest_splice.log 2>&1; then \
	  echo "selftest: the splice passed a list without a routed net"; exit 1; fi
	grep -q "^splice_routes: 1 unlisted nets have regular wires" $(ECO_ROUTE)/logs/selftest_splice.log
	echo "selftest: the splice failed the list without a routed net"
	if $(call layout,flow/ludhiana_rxa/eco_route.tcl,$(ECO_ROUTE_THREADS),\
	  $(call eco_route_env,$(ECO_CASE)/eco_case.def,$(ECO_CASE)/eco_nets.txt,$(ECO_ROUTE)/selftest_held) ECO_ROUTE_RELEASE=0,\
	  $(ECO_ROUTE)/logs/selftest_held.log) > /dev/null; then \
	  echo "selftest: the routing passed with every held net in the way"; exit 1; fi
	grep -q "^eco_route: FAIL [1-9][0-9]* router markers" $(ECO_ROUTE)/logs/selftest_held.log
	echo "selftest: the routing stopped on the markers of held nets in the way"
