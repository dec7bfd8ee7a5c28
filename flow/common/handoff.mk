# Hand-off views

HANDOFF := build/handoff
HANDOFF_SELFTEST := build/handoff_selftest
HANDOFF_THREADS := 4
HANDOFF_LANE_BUILD := $(LANE)
HANDOFF_TOP_BUILD := $(TOP)
HANDOFF_LEVELS := rxa_lane ludhiana_rxa
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

# Sources of each level
HANDOFF_BUILD_rxa_lane := $(HANDOFF_LANE_BUILD)
HANDOFF_BUILD_ludhiana_rxa := $(HANDOFF_TOP_BUILD)
HANDOFF_NETLIST_STAGE_rxa_lane := route
HANDOFF_NETLIST_STAGE_ludhiana_rxa := eco
HANDOFF_VIEWS_ENV_rxa_lane := $(LANE_VIEWS_ENV)
HANDOFF_VIEWS_ENV_ludhiana_rxa := $(TOP_VIEWS_ENV)

# Constraints of each mode
# The shift constraints are those that the flow's repairs read.
HANDOFF_SDC_rxa_lane_func := $(LANE_SDC)
HANDOFF_SDC_rxa_lane_shift := $(patsubst SHIFT_SDC=%,%,$(filter SHIFT_SDC=%,$(LANE_FINISH_ENV)))
HANDOFF_SDC_ludhiana_rxa_func := $(TOP_SDC)
HANDOFF_SDC_ludhiana_rxa_shift := $(patsubst SHIFT_SDC=%,%,$(filter SHIFT_SDC=%,$(TOP_ROUTE_ENV)))
HANDOFF_SDC_FILES_rxa_lane := $(LANE_SDC_FILES)
HANDOFF_SDC_FILES_ludhiana_rxa := $(TOP_SDC_FILES) $(SIGNOFF_SDC_DIR)/sdc.tcl

# Sessions of the constraints
# Each corner is read in a session of its own, with the partition's view of
# that corner, so that the port drivers come from that corner's library. The
# first writes the constraints, and every session measures the clock arrival
# at each of the level's registers. The last chooses each clock's reference
# pin over all three corners and writes the file with that pin.
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LANE_LIBS_rxa_lane :=
HANDOFF_LANE_LIBS_ludhiana_rxa := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_BUILD)/views/rxa_lane_$(corner).lib)
handoff_sdc_env = LEVEL=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) MODE=$(2) CORNER=$(3) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
  SDC=$(HANDOFF_SDC_$(1)_$(2)) HANDOFF_WORK=$(HANDOFF_WORK) SIGNOFF_SDC=$(SIGNOFF_SDC_DIR)/sdc.tcl \
  LIBS="$(LIBS_$(3)) $(if $(HANDOFF_LANE_LIBS_$(1)),$(SRAM_LIB) $(filter %_$(3).lib,$(HANDOFF_LANE_LIBS_$(1))))"

# Files of each level
# $(call handoff_entry,LEVEL,FILE,SOURCES,RUNS,CONTENTS) lists one file of
# the level's folder, the files that it is joined from, the stamps of the
# stages that wrote them and a line on its contents.
define handoff_entry
HANDOFF_FILES_$(1) += $(2)
HANDOFF_SOURCES_$(1)/$(2) := $(3)
HANDOFF_RUNS_$(1)/$(2) := $(4)
HANDOFF_CONTENTS_$(1)/$(2) := $(5)
endef

# $(call handoff_level,LEVEL) lists the views that every level has.
define handoff_level
$(call handoff_entry,$(1),gds/$(1).gds,$(HANDOFF_BUILD_$(1))/views/$(1).gds,$(HANDOFF_BUILD_$(1))/stamps/gds,Layout in GDSII)
$(call handoff_entry,$(1),lef/$(1).lef,$(HANDOFF_BUILD_$(1))/views/$(1).lef,$(HANDOFF_BUILD_$(1))/stamps/views,Abstract view of the outline and pins)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_entry,$(1),lib/$(1)_$(corner).lib,$(HANDOFF_BUILD_$(1))/views/$(1)_$(corner).lib,$(HANDOFF_BUILD_$(1))/stamps/views,Timing model at $(corner)))
$(call handoff_entry,$(1),spef/$(1).spef,$(HANDOFF_BUILD_$(1))/views/$(1).spef,$(HANDOFF_BUILD_$(1))/stamps/$(HANDOFF_NETLIST_STAGE_$(1)),Parasitics of the routed $(1))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_entry,$(1),sdc/$(1).$(mode).$(corner).sdc,,$(HANDOFF)/stamps/$(1)/sdc_$(mode),Constraints of the $(mode) mode at $(corner) written on the routed layout)))
$(call handoff_entry,$(1),sdc/$(1).views.sdc,$(HANDOFF_BUILD_$(1))/views/$(1).sdc,$(HANDOFF_BUILD_$(1))/stamps/views,Constraints that the timing models were written with)
endef

$(eval $(call handoff_level,rxa_lane))
$(eval $(call handoff_entry,rxa_lane,netlist/rxa_lane.v,$(HANDOFF_LANE_BUILD)/views/rxa_lane.v,\
  $(HANDOFF_LANE_BUILD)/stamps/route,Netlist of the routed partition))

# The top's netlist holds the partition's module ahead of its own, so that
# it links as one file. The partition's parasitics stand beside the top's,
# for one read_spef -path on each copy.
$(eval $(call handoff_level,ludhiana_rxa))
$(eval $(call handoff_entry,ludhiana_rxa,netlist/ludhiana_rxa.v,\
  $(HANDOFF_LANE_BUILD)/views/rxa_lane.v $(HANDOFF_TOP_BUILD)/views/ludhiana_rxa.v,\
  $(HANDOFF_LANE_BUILD)/stamps/route $(HANDOFF_TOP_BUILD)/stamps/eco,Netlist of the routed top with the rxa_lane module))
$(eval $(call handoff_entry,ludhiana_rxa,spef/rxa_lane.spef,$(HANDOFF_LANE_BUILD)/views/rxa_lane.spef,\
  $(HANDOFF_LANE_BUILD)/stamps/route,Parasitics of each rxa_lane copy))

HANDOFF_MANIFESTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST)

.PHONY: handoff handoff-check handoff-selftest
handoff: $(HANDOFF_MANIFESTS)

# Copies
# $(call handoff_copy,LEVEL,FILE) joins the file's sources whenever their
# content changes.
define handoff_copy
$(HANDOFF)/stamps/$(1)/$(2): FORCE $(HANDOFF_SOURCES_$(1)/$(2))
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),)

$(HANDOFF)/$(1)/$(2): $(HANDOFF)/stamps/$(1)/$(2)
	@mkdir -p $$(@D)
	cat $(HANDOFF_SOURCES_$(1)/$(2)) > $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach file,$(HANDOFF_FILES_$(level)),\
  $(if $(HANDOFF_SOURCES_$(level)/$(file)),$(eval $(call handoff_copy,$(level),$(file))))))

# Constraints of each mode
# $(call handoff_sdc,LEVEL,MODE) writes the mode's constraints on the routed
# layout, with the port drivers and loads, one file and one session for
# each corner. The first session writes them all, the others read its
# constraints back.
handoff_sdc_file = $(HANDOFF)/$(1)/sdc/$(1).$(2).$(3).sdc
define handoff_sdc
$(HANDOFF)/stamps/$(1)/sdc_$(2): FORCE $(HANDOFF_BUILD_$(1))/6_final.odb $(HANDOFF_BUILD_$(1))/6_final.spef \
  $(HANDOFF_SDC_FILES_$(1)) $(HANDOFF_LANE_LIBS_$(1)) flow/common/handoff_sdc.tcl
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_env,$(1),$(2),$(corner))) $(HANDOFF_THREADS) $(KIT_SETTINGS) $(SRAM_LIB))

$(call handoff_sdc_file,$(1),$(2),$(firstword $(HANDOFF_CORNERS))): $(HANDOFF)/stamps/$(1)/sdc_$(2)
	$(foreach corner,$(HANDOFF_CORNERS),$$(call layout,flow/common/handoff_sdc.tcl,$(HANDOFF_THREADS),$(call handoff_sdc_env,$(1),$(2),$(corner)) \
	  HANDOFF_SDC=$(call handoff_sdc_file,$(1),$(2),$(corner)),$(HANDOFF)/logs/$(1).$(2).sdc_$(corner).log) &&) true

$(foreach corner,$(wordlist 2,$(words $(HANDOFF_CORNERS)),$(HANDOFF_CORNERS)),$(call handoff_sdc_file,$(1),$(2),$(corner))): \
  $(call handoff_sdc_file,$(1),$(2),$(firstword $(HANDOFF_CORNERS)))
	test -s $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Commit of the hand-off
$(HANDOFF)/stamps/commit: FORCE
	@mkdir -p $(@D)
	@changes=$$(git status --porcelain --untracked-files=no); \
	  echo "$$(git rev-parse --short=12 HEAD) $${changes:+with local changes}" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

# Manifests
# A run is the start of the content stamp of the stage that wrote a file, so
# that it changes with the stage's inputs, settings and tool versions.
handoff_run = $(foreach stamp,$(1),$(notdir $(stamp)):$$$$(cut -c1-12 $(stamp)))
handoff_views_sdc = $(patsubst SDC=%,%,$(filter SDC=%,$(HANDOFF_VIEWS_ENV_$(1))))
handoff_views_switches = $(or $(filter SDC_%,$(HANDOFF_VIEWS_ENV_$(1))),no switches)

# Notes on the top
# The partition copies are named from the netlist. The exceptions that flat
# timing needs stand in the partition's constraints, but the top's session
# times the partitions by Liberty, which holds none of those paths.
define handoff_notes_ludhiana_rxa
copies="$$$$(awk '$$$$1 == "rxa_lane" {print $$$$2}' $(HANDOFF)/ludhiana_rxa/netlist/ludhiana_rxa.v | tr '\n' ' ')"; \
	  test -n "$$$$copies"; \
	  echo "The layout holds the rxa_lane layout, and the netlist its module, for the copies $$$${copies% }."; \
	  echo "Read spef/ludhiana_rxa.spef first, then spef/rxa_lane.spef once for each copy with read_spef -path COPY."; \
	  echo "The constraints time the partitions by their timing models. Timed flat with the rxa_lane netlist,"; \
	  echo "each copy also needs the partition's own exceptions: in the func mode the bound of one core cycle"; \
	  echo "from rx_clk to core_clk without hold check, and in the shift mode no hold check into scan flop D pins.";
endef

define handoff_manifest
$(HANDOFF)/$(1)/MANIFEST: $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_FILES_$(1))) $(HANDOFF)/stamps/commit \
  flow/common/handoff.mk
	@{ echo "Hand-off of $(1)"; \
	  echo "Generated by make handoff at commit $$$$(cat $(HANDOFF)/stamps/commit). Do not edit."; \
	  echo; \
	  printf '%-30s %-36s %-13s %s\n' file run sha256 contents; \
	  $(foreach file,$(HANDOFF_FILES_$(1)),printf '%-30s %-36s %-13s %s\n' $(file) \
	    "$(strip $(call handoff_run,$(HANDOFF_RUNS_$(1)/$(file))))" "$$$$(sha256sum $(HANDOFF)/$(1)/$(file) | cut -c1-12)" \
	    "$(strip $(HANDOFF_CONTENTS_$(1)/$(file)))";) \
	  echo; \
	  echo "A run is the start of the content stamp of the build stage that wrote the file."; \
	  echo "The timing models were written from $(call handoff_views_sdc,$(1)) with $(call handoff_views_switches,$(1)),"; \
	  echo "one corner in each session. sdc/$(1).views.sdc holds those constraints as written."; \
	  echo "The func and shift constraints were written with neither switch, one file a corner, and carry the port drivers and loads."; \
	  echo "Their port delays count from the clock ports, with each clock's mean register latency at that corner, which their head states."; \
	  $(handoff_notes_$(1)) \
	} > $$@.new
	@mv $$@.new $$@
	@echo "handoff: wrote $$@"
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest,$(level))))

# Check of the hand-off folders
# $(call handoff_check,FOLDER) fails on a listed file that is missing, empty,
# left out of the manifest or of the wrong kind, and on a file that is not
# listed. A mode's constraints must be plain commands with the port drivers
# and the mode's scan_en value, which the shift mode holds on the scan flops'
# SE pins.
define handoff_check
set +e; failures=0; \
fail() { echo "handoff-check: FAIL $$1: $$2"; failures=$$((failures + 1)); }; \
has() { grep -aqF -- "$$2" $$1 || fail $$1 "no $$2"; }; \
check_level() { \
  level=$$1; folder=$(1)/$$1; shift; expected="$$* MANIFEST"; \
  echo "handoff-check: $$level, $$# files"; \
  for file in $$expected; do \
    path=$$folder/$$file; \
    if [ ! -s $$path ]; then fail $$path "missing or empty"; continue; fi; \
    [ $$file = MANIFEST ] || grep -q "^$$file " $$folder/MANIFEST || fail $$path "not in the manifest"; \
    case $$file in \
      *.gds) [ "$$(od -An -tx1 -N4 $$path | tr -d ' \n')" = 00060002 ] || fail $$path "no GDSII header";; \
      *.lef) has $$path "MACRO $$level";; \
      *.lib) has $$path "cell (\"$$level\")";; \
      *.v) has $$path "module $$level (";; \
      *.spef) has $$path "*DESIGN \"$$(basename $$file .spef)\"";; \
      *.views.sdc) has $$path "create_clock";; \
      *.sdc) has $$path "create_clock"; has $$path "set_driving_cell"; has $$path "# Reference of the port budgets"; \
        ! grep -qE '^ *(source|if|proc|foreach)\b|at_mean_arrival|::env' $$path || fail $$path "Tcl left unresolved"; \
        ! grep -q -- '-reference_pin' $$path || fail $$path "a port delay names a reference pin"; \
        corner=$$(basename $$file .sdc); corner=$${corner##*.}; \
        grep -qE "^# [a-z_0-9]+ +$$corner +-?[0-9.]+ +[0-9]+$$" $$path || fail $$path "no latency stated at $$corner"; \
        case $$file in \
          *.func.*.sdc) has $$path "set_case_analysis 0 [get_ports {scan_en}]";; \
          *.shift.*.sdc) has $$path "set_case_analysis 1 [get_pins {"; \
            ! grep -q 'set_case_analysis .*get_ports {scan_en}' $$path || fail $$path "scan_en held on the port, not on the scan flops";; \
        esac;; \
    esac; \
  done; \
  for file in $$(cd $$folder && find . -type f | sed 's|^\./||'); do \
    case " $$expected " in *" $$file "*) ;; *) fail $$folder/$$file "not listed";; esac; \
  done; \
}; \
$(foreach level,$(HANDOFF_LEVELS),check_level $(level) $(HANDOFF_FILES_$(level));) \
has $(1)/ludhiana_rxa/gds/ludhiana_rxa.gds rxa_lane; \
has $(1)/ludhiana_rxa/netlist/ludhiana_rxa.v "module rxa_lane ("; \
if [ $$failures -gt 0 ]; then echo "handoff-check: $$failures failures"; exit 1; fi; \
echo "handoff-check: every listed file is in place"
endef

handoff-check: $(HANDOFF_MANIFESTS)
	@$(call handoff_check,$(HANDOFF))

# Check on bad inputs
# The check must fail on a copy of the hand-off with the partition's TT
# model emptied, the top's func constraints at SS replaced by those of the
# timing models, which lack the port drivers, the stated latencies and the
# head, and the top's shift constraints at SS with scan_en held on the
# port instead of on the scan flops. OpenSTA must leave ports of those
# shift constraints untimed, where the place-and-route tool times them
# all. The port check must fail on the top's func constraints at SS with
# false paths from cb0_data[0] and to mac1_data[3]. The constraint session
# must fail the func constraints given as the shift mode, which hold
# scan_en at 0. The constraint sessions must fail at TT on the top's func
# constraints with the sign-off procedures' mean taken 1 ps late, and with
# one port delay continued on a second line ahead of its reference pin,
# which the rewrite would miss.
HANDOFF_SELFTEST_ENV = $(call handoff_sdc_env,ludhiana_rxa,func,TT) HANDOFF_WORK=$(HANDOFF_SELFTEST)/work
handoff-selftest: $(HANDOFF_MANIFESTS) tests/cases/handoff_port_false_paths.sdc
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)/work
	cp -al $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)) $(HANDOFF_SELFTEST)/
	rm $(HANDOFF_SELFTEST)/rxa_lane/lib/rxa_lane_TT.lib
	touch $(HANDOFF_SELFTEST)/rxa_lane/lib/rxa_lane_TT.lib
	rm $(HANDOFF_SELFTEST)/ludhiana_rxa/sdc/ludhiana_rxa.func.SS.sdc
	cp $(HANDOFF)/ludhiana_rxa/sdc/ludhiana_rxa.views.sdc $(HANDOFF_SELFTEST)/ludhiana_rxa/sdc/ludhiana_rxa.func.SS.sdc
	rm $(HANDOFF_SELFTEST)/ludhiana_rxa/sdc/ludhiana_rxa.shift.SS.sdc
	awk '/^set_case_analysis 1 \[get_pins \{.*\/SE\}\]$$/ { if (!moved++) print "set_case_analysis 1 [get_ports {scan_en}]"; next } \
	  { print } END { exit !moved }' $(HANDOFF)/ludhiana_rxa/sdc/ludhiana_rxa.shift.SS.sdc > $(HANDOFF_SELFTEST)/ludhiana_rxa/sdc/ludhiana_rxa.shift.SS.sdc
	@if ( $(call handoff_check,$(HANDOFF_SELFTEST)) ) > $(HANDOFF_SELFTEST)/check.log; then \
	  cat $(HANDOFF_SELFTEST)/check.log; echo "selftest: the hand-off check passed a broken copy"; exit 1; fi
	cat $(HANDOFF_SELFTEST)/check.log
	grep -q "FAIL $(HANDOFF_SELFTEST)/rxa_lane/lib/rxa_lane_TT.lib: missing or empty" $(HANDOFF_SELFTEST)/check.log
	echo "selftest: the hand-off check failed the empty timing model"
	grep -q "FAIL $(HANDOFF_SELFTEST)/ludhiana_rxa/sdc/ludhiana_rxa.func.SS.sdc: no set_driving_cell" $(HANDOFF_SELFTEST)/check.log
	echo "selftest: the hand-off check failed the constraints without port drivers"
	grep -q "FAIL $(HANDOFF_SELFTEST)/ludhiana_rxa/sdc/ludhiana_rxa.func.SS.sdc: no latency stated at SS" $(HANDOFF_SELFTEST)/check.log
	grep -q "FAIL $(HANDOFF_SELFTEST)/ludhiana_rxa/sdc/ludhiana_rxa.func.SS.sdc: no # Reference of the port budgets" $(HANDOFF_SELFTEST)/check.log
	echo "selftest: the hand-off check failed the constraints without their stated latencies"
	grep -q "FAIL $(HANDOFF_SELFTEST)/ludhiana_rxa/sdc/ludhiana_rxa.shift.SS.sdc: scan_en held on the port, not on the scan flops" $(HANDOFF_SELFTEST)/check.log
	grep -q "FAIL $(HANDOFF_SELFTEST)/ludhiana_rxa/sdc/ludhiana_rxa.shift.SS.sdc: no set_case_analysis 1 \[get_pins {" $(HANDOFF_SELFTEST)/check.log
	echo "selftest: the hand-off check failed the shift constraints with scan_en held on the port"
	$(call layout,scripts/handoff_ports.tcl,$(HANDOFF_THREADS),$(call handoff_ports_env,ludhiana_rxa,shift,SS) \
	  HANDOFF_SDC=$(HANDOFF_SELFTEST)/ludhiana_rxa/sdc/ludhiana_rxa.shift.SS.sdc REPORT=$(HANDOFF_SELFTEST)/port_held.rpt,$(HANDOFF_SELFTEST)/port_held.log) \
	  | grep '^handoff_ports:'
	grep -q '^PASS 2296 of 2296 constrained ports timed' $(HANDOFF_SELFTEST)/port_held.rpt
	echo "selftest: the place-and-route tool times every port with scan_en held on the port"
	if $(call opensta,scripts/handoff_ports.tcl,$(HANDOFF_THREADS),$(call handoff_sta_env,ludhiana_rxa,shift,SS) \
	  HANDOFF_SDC=$(HANDOFF_SELFTEST)/ludhiana_rxa/sdc/ludhiana_rxa.shift.SS.sdc REPORT=$(HANDOFF_SELFTEST)/port_held.sta.rpt,$(HANDOFF_SELFTEST)/port_held.sta.log) \
	  | grep '^handoff_ports:'; then \
	  echo "selftest: the port check passed scan_en held on the port in OpenSTA"; exit 1; fi
	grep '^FAIL [0-9]* of 2296 constrained ports untimed, first ' $(HANDOFF_SELFTEST)/port_held.sta.rpt
	echo "selftest: the port check failed scan_en held on the port in OpenSTA"
	if $(call layout,flow/common/handoff_sdc.tcl,$(HANDOFF_THREADS),$(call handoff_sdc_env,ludhiana_rxa,shift,SS) \
	  SDC=$(HANDOFF_SDC_ludhiana_rxa_func) HANDOFF_WORK=$(HANDOFF_SELFTEST)/work HANDOFF_SDC=$(HANDOFF_SELFTEST)/shift_free.sdc,\
	  $(HANDOFF_SELFTEST)/shift_free.log); then \
	  echo "selftest: the constraint session passed shift constraints without scan_en held"; exit 1; fi
	grep -q '^handoff: FAIL the shift constraints hold no case value of 1 on scan_en' $(HANDOFF_SELFTEST)/shift_free.log
	echo "selftest: the constraint session failed shift constraints without scan_en held"
	if $(call layout,scripts/handoff_ports.tcl,$(HANDOFF_THREADS),$(call handoff_ports_env,ludhiana_rxa,func,SS) \
	  EXTRA_SDC=tests/cases/handoff_port_false_paths.sdc REPORT=$(HANDOFF_SELFTEST)/ports.rpt,$(HANDOFF_SELFTEST)/ports.log); then \
	  echo "selftest: the port check passed two ports under false paths"; exit 1; fi
	grep '^FAIL 2 of [0-9]* constrained ports untimed, first cb0_data\[0\] (setup and hold)$$' $(HANDOFF_SELFTEST)/ports.rpt
	grep -q '^untimed mac1_data\[3\] (setup and hold)$$' $(HANDOFF_SELFTEST)/ports.rpt
	echo "selftest: the port check failed the two ports under false paths"
	cp $(HANDOFF_WORK)/ludhiana_rxa.func.sdc $(HANDOFF_SELFTEST)/work/
	printf '%s\n' "source $(SIGNOFF_SDC_DIR)/sdc.tcl" "rename mean_clock_arrival signoff_mean_clock_arrival" \
	  'proc mean_clock_arrival {args} { expr {[signoff_mean_clock_arrival {*}$$args] + 1.0} }' > $(HANDOFF_SELFTEST)/mean_late.tcl
	if $(call layout,flow/common/handoff_sdc.tcl,$(HANDOFF_THREADS),$(HANDOFF_SELFTEST_ENV) SIGNOFF_SDC=$(HANDOFF_SELFTEST)/mean_late.tcl \
	  HANDOFF_SDC=$(HANDOFF_SELFTEST)/mean_late.sdc,$(HANDOFF_SELFTEST)/mean_late.log); then \
	  echo "selftest: the constraint session passed a mean 1 ps off the sign-off procedures'"; exit 1; fi
	grep -q '^handoff: FAIL core_clk mean .* ps over [0-9]* registers and memories, the sign-off procedures give ' $(HANDOFF_SELFTEST)/mean_late.log
	echo "selftest: the constraint session failed the mean 1 ps off"
	awk '/^set_input_delay .*\[get_ports \{cb0_data\[0\]\}\]$$/ && !done { sub(/ -reference_pin /, " \\\n    -reference_pin "); done = 1 } \
	  { print } END { exit !done }' $(HANDOFF_WORK)/ludhiana_rxa.func.sdc > $(HANDOFF_SELFTEST)/work/ludhiana_rxa.func.sdc
	if $(call layout,flow/common/handoff_sdc.tcl,$(HANDOFF_THREADS),$(HANDOFF_SELFTEST_ENV) \
	  HANDOFF_SDC=$(HANDOFF_SELFTEST)/continued.sdc,$(HANDOFF_SELFTEST)/continued.log); then \
	  echo "selftest: the constraint session passed a port delay left with its reference pin"; exit 1; fi
	grep -q '^handoff: FAIL [0-9]* of [0-9]* port delays that name a reference pin were moved to the clock port' $(HANDOFF_SELFTEST)/continued.log
	echo "selftest: the constraint session failed the port delay left with its reference pin"

# Port budgets timed with the hand-off constraints
# Each level's constraints of each mode are read at SS and FF on the routed
# layout, and every port with a delay must be timed at setup and hold. The
# place-and-route tool reads its database, and OpenSTA reads the hand-off
# netlist, parasitics and timing views, then compares its worst slacks with
# the first timer's.
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_PORT_CORNERS := SS FF
handoff_ports_env = LEVEL=$(1) CORNER=$(3) BUILD_DIR=$(HANDOFF_BUILD_$(1)) HANDOFF_SDC=$(call handoff_sdc_file,$(1),$(2),$(3)) \
  LIBS="$(LIBS_$(3)) $(if $(HANDOFF_LANE_LIBS_$(1)),$(SRAM_LIB) $(filter %_$(3).lib,$(HANDOFF_LANE_LIBS_$(1))))" \
  TIMER="the place-and-route tool"
HANDOFF_STA_LIBS_rxa_lane :=
HANDOFF_STA_LIBS_ludhiana_rxa = $(SRAM_LIB) $(HANDOFF)/rxa_lane/lib/rxa_lane_$(1).lib
handoff_sta_env = LEVEL=$(1) CORNER=$(3) HANDOFF_SDC=$(call handoff_sdc_file,$(1),$(2),$(3)) \
  NETLIST=$(HANDOFF)/$(1)/netlist/$(1).v SPEF=$(HANDOFF)/$(1)/spef/$(1).spef \
  LIBS="$(LIBS_$(3)) $(call HANDOFF_STA_LIBS_$(1),$(3))" TIMER=OpenSTA
HANDOFF_PORT_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_PORT_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_PORT_REPORTS := $(foreach run,$(HANDOFF_PORT_RUNS),$(HANDOFF_REPORTS)/$(run).ports.rpt)
HANDOFF_STA_REPORTS := $(foreach run,$(HANDOFF_PORT_RUNS),$(HANDOFF_REPORTS)/$(run).sta.ports.rpt)
HANDOFF_TIMERS := $(HANDOFF_REPORTS)/timers.rpt

# $(call opensta,SCRIPT,THREADS,ENVIRONMENT,LOG) runs a script in OpenSTA.
opensta = mkdir -p $(dir $(4)) && env THREADS=$(2) $(3) $(STA) -exit -no_init -no_splash -threads $(2) $(1) 2>&1 | tee $(4)

.PHONY: handoff-ports
handoff-ports: $(HANDOFF_TIMERS)
	@cat $<
	@if grep -q '^FAIL' $(HANDOFF_TIMERS) $(HANDOFF_PORT_REPORTS) $(HANDOFF_STA_REPORTS); then \
	  echo "handoff-ports: constrained ports left untimed"; exit 1; fi
	@echo "handoff-ports: every constrained port of both modes timed by both timers"

# Table of both timers
# Each run's verdicts, worst slacks and differences over 1 ps, with their
# causes, in one file.
$(HANDOFF_TIMERS): $(HANDOFF_PORT_REPORTS) $(HANDOFF_STA_REPORTS)
	@{ echo "Port budgets timed by two timers, from make handoff-ports at commit $$(git rev-parse --short=12 HEAD)"; \
	  for run in $(HANDOFF_PORT_RUNS); do \
	    echo; echo "== $$run"; \
	    grep -H '^PASS\|^FAIL' $(HANDOFF_REPORTS)/$$run.ports.rpt $(HANDOFF_REPORTS)/$$run.sta.ports.rpt \
	      | sed 's|^$(HANDOFF_REPORTS)/||'; \
	    grep '^compare \|^DIFFERENCE ' $(HANDOFF_REPORTS)/$$run.sta.ports.rpt || echo "FAIL no comparison in $$run.sta.ports.rpt"; \
	  done; } > $@.new
	@mv $@.new $@

define handoff_ports
$(HANDOFF_REPORTS)/$(1).$(2).$(3).ports.rpt: $(call handoff_sdc_file,$(1),$(2),$(3)) $(HANDOFF_BUILD_$(1))/6_final.odb \
  $(HANDOFF_BUILD_$(1))/6_final.spef $(HANDOFF_LANE_LIBS_$(1)) scripts/handoff_ports.tcl
	@mkdir -p $(HANDOFF_REPORTS)
	rm -f $$@
	$$(call layout,scripts/handoff_ports.tcl,$(HANDOFF_THREADS),$(call handoff_ports_env,$(1),$(2),$(3)) REPORT=$$@,$(HANDOFF)/logs/$(1).$(2).$(3).ports.log) \
	  || grep -q '^FAIL' $$@

$(HANDOFF_REPORTS)/$(1).$(2).$(3).sta.ports.rpt: $(HANDOFF_REPORTS)/$(1).$(2).$(3).ports.rpt $(HANDOFF_MANIFESTS) \
  scripts/handoff_ports.tcl
	rm -f $$@
	$$(call opensta,scripts/handoff_ports.tcl,$(HANDOFF_THREADS),$(call handoff_sta_env,$(1),$(2),$(3)) \
	  COMPARE=$(HANDOFF_REPORTS)/$(1).$(2).$(3).ports.rpt REPORT=$$@,$(HANDOFF)/logs/$(1).$(2).$(3).sta.ports.log) \
	  | grep -v '^Warning' || grep -q '^FAIL' $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_PORT_CORNERS),\
  $(eval $(call handoff_ports,$(level),$(mode),$(corner))))))

# Picture of the top's clock trunk
# The partitions, memories, standard cells and trunk are drawn over the
# dimmed routing of the top.
TOP_PICTURE := $(HANDOFF_TOP_BUILD)/ludhiana_rxa_trunk.png

.PHONY: top-picture
top-picture: $(TOP_PICTURE)

$(HANDOFF_TOP_BUILD)/stamps/trunk_picture: FORCE $(HANDOFF_TOP_BUILD)/6_final.def $(HANDOFF_LANE_BUILD)/views/rxa_lane.lef \
  flow/ludhiana_rxa/settings.tcl flow/ludhiana_rxa/picture.tcl
	$(call stamp,$@,$(filter-out FORCE,$^),$(KIT_SETTINGS) $(SRAM_LEF))

$(TOP_PICTURE): $(HANDOFF_TOP_BUILD)/stamps/trunk_picture
	@mkdir -p $(HANDOFF_TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(HANDOFF_TOP_BUILD)/6_final.def IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=1600 \
	  LANE_LEF=$(HANDOFF_LANE_BUILD)/views/rxa_lane.lef \
	  $(OPENROAD) -gui -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/ludhiana_rxa/picture.tcl \
	  2>&1 | tee $(HANDOFF_TOP_BUILD)/logs/trunk_picture.log
