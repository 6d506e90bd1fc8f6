# Implementation flow of the plane-wave translation engine
#
# Every stage keeps a stamp of its inputs' content (build/LEVEL/STAGE.stamp), so a stage runs
# again only when a script, a setting or an upstream result has changed, not when a date has.

include tools/tools.mk
include flow/settings/kit.mk
include flow/settings/pwt_lane.mk
include flow/settings/pwt_engine.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE help synth floorplan place pictures ci-flow check-floorplan check-floorplan-bad pwt_lane.congestion \
  pwt_lane.pictures pwt_engine.congestion pwt_engine.pictures pwt_engine.power_sources \
  pwt_lane.synth pwt_lane.floorplan pwt_lane.place pwt_lane.cts pwt_lane.hold pwt_lane.groute pwt_lane.route pwt_lane.views pwt_engine.synth pwt_engine.floorplan \
  pwt_engine.place

STAMP = python3 flow/stamp.py
LANE := build/pwt_lane
LANE_VIEWS := $(LANE)/views
ENGINE := build/pwt_engine

# Pictures come from OpenROAD's viewer, without a display
VIEW = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
picture_env = CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS) $(wildcard $(LANE_VIEWS)/pwt_lane.lef)"

help:
	@echo "make synth | floorplan | place       both levels, up to that stage"
	@echo "make pwt_lane.place                  one level"
	@echo "make pwt_lane.views                  abstract and timing views of the placed lane"
	@echo "make ci-flow                         lane through global placement, equivalence, floorplan check"
	@echo "make check-floorplan                 both placed levels against the floorplan and scan targets"
	@echo "make check-floorplan-bad             the check must find the faults of tests/cases"

synth: pwt_lane.synth pwt_engine.synth
floorplan: pwt_lane.floorplan pwt_engine.floorplan
place: pwt_lane.place pwt_engine.place

# Library and layout views of one run, passed to the tools through the environment
layout_env = CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS)" SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)"

# ---------------------------------------------------------------- pwt_lane

LANE_FILES := $(shell python3 flow/design_files.py pwt_lane)

pwt_lane.synth: $(LANE)/synth.v
pwt_lane.floorplan: $(LANE)/floorplan.odb
pwt_lane.place: $(LANE)/place.def

$(LANE)/synth.stamp: FORCE
	@$(STAMP) $@ $(LANE_FILES) $(LANE_SDC) constraints/ocv.sdc tools/synth.tcl \
	  --text "$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(SYNTH_DONT_USE)"
$(LANE)/synth.v: $(LANE)/synth.stamp
	@echo "synthesis of pwt_lane"
	@SYNTH_TOP=pwt_lane SYNTH_OUT=$(LANE) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(LANE_FILES)" \
	  SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" SYNTH_BLACKBOXES="$(MEMORIES)" \
	  $(SYNTH) > $(LANE)/synth.log 2>&1

$(LANE)/floorplan.stamp: $(LANE)/synth.v FORCE
	@$(STAMP) $@ $< flow/lane_floorplan.py flow/layout_data.py flow/floorplan.tcl flow/read_design.tcl \
	  flow/pdn_lane.tcl flow/scan_swap.tcl flow/macro_ties.tcl $(LANE_SDC) constraints/ocv.sdc --text "$(LANE_FLOORPLAN_SETTINGS)"
$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	@echo "floorplan of pwt_lane"
	@python3 flow/lane_floorplan.py $(LANE)/synth.v --tcl $(LANE)/floorplan_plan.tcl --json $(LANE)/floorplan_plan.json
	@$(layout_env) NETLIST=$(LANE)/synth.v TOP=pwt_lane SDC=$(LANE_SDC) FLOORPLAN_PLAN=$(LANE)/floorplan_plan.tcl \
	  PDN_SCRIPT=flow/pdn_lane.tcl RESULT_ODB=$@ RESULT_DEF=$(LANE)/floorplan.def \
	  $(PNR) flow/floorplan.tcl > $(LANE)/floorplan.log 2>&1

$(LANE)/global.stamp: $(LANE)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/global_place.tcl flow/scan_stitch.tcl $(LANE_SDC) --text "$(LANE_PLACE_SETTINGS) $(LAYOUT_DONT_USE)"
$(LANE)/global.odb: $(LANE)/global.stamp
	@echo "global placement of pwt_lane"
	@$(layout_env) SDC=$(LANE_SDC) FLOORPLAN_ODB=$(LANE)/floorplan.odb DONT_USE="$(LAYOUT_DONT_USE)" SCAN_CHAINS="$(LANE_SCAN_CHAINS)" \
	  SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) \
	  PLACE_DENSITY=$(LANE_PLACE_DENSITY) RESULT_ODB=$@ RESULT_DEF=$(LANE)/global.def RESULT_NETLIST=$(LANE)/global.v \
	  REPORTS=$(LANE) \
	  $(PNR) flow/global_place.tcl > $(LANE)/global.log 2>&1

$(LANE)/place.stamp: $(LANE)/global.odb FORCE
	@$(STAMP) $@ $< flow/detail_place.tcl $(LANE_SDC) --text "$(LAYOUT_DONT_USE) $(LANE_SIGNAL_LAYERS) $(LANE_CLOCK_LAYERS)"
$(LANE)/place.def: $(LANE)/place.stamp
	@echo "detailed placement of pwt_lane"
	@$(layout_env) SDC=$(LANE_SDC) GLOBAL_ODB=$(LANE)/global.odb DONT_USE="$(LAYOUT_DONT_USE)" \
	  SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) \
	  RESULT_ODB=$(LANE)/place.odb RESULT_DEF=$@ REPORTS=$(LANE) \
	  $(PNR) flow/detail_place.tcl > $(LANE)/place.log 2>&1

pwt_lane.cts: $(LANE)/cts.def
pwt_lane.hold: $(LANE)/hold.def

$(LANE)/cts.stamp: $(LANE)/place.def FORCE
	@$(STAMP) $@ $< flow/clock_tree.tcl flow/read_design.tcl $(LANE_SDC) constraints/ocv.sdc \
	  --text "$(LANE_CLOCK_SETTINGS) $(LAYOUT_DONT_USE) $(LANE_SIGNAL_LAYERS) $(LANE_CLOCK_LAYERS)"
$(LANE)/cts.def: $(LANE)/cts.stamp
	@echo "clock tree of pwt_lane"
	@$(layout_env) SDC=$(LANE_SDC) PLACE_ODB=$(LANE)/place.odb DONT_USE="$(LAYOUT_DONT_USE)" \
	  SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) CLOCK_BUFFERS="$(LANE_CLOCK_BUFFERS)" \
	  CLOCK_ROOT_BUFFER=$(LANE_CLOCK_ROOT_BUFFER) CLOCK_CLUSTER_SIZE=$(LANE_CLOCK_CLUSTER_SIZE) \
	  CLOCK_MAX_SKEW=$(LANE_CLOCK_MAX_SKEW) SETUP_MARGIN=$(LANE_SETUP_MARGIN) \
	  RESULT_ODB=$(LANE)/cts.odb RESULT_DEF=$@ REPORTS=$(LANE) \
	  $(PNR) flow/clock_tree.tcl > $(LANE)/cts.log 2>&1

$(LANE)/hold.stamp: $(LANE)/cts.def FORCE
	@$(STAMP) $@ $< flow/hold.tcl flow/read_design.tcl $(LANE_SDC) $(LANE_SHIFT_SDC) constraints/ocv.sdc \
	  --text "$(LANE_HOLD_SETTINGS) $(LAYOUT_DONT_USE) $(LANE_SIGNAL_LAYERS) $(LANE_CLOCK_LAYERS)"
$(LANE)/hold.def: $(LANE)/hold.stamp
	@echo "hold repair of pwt_lane"
	@$(layout_env) FAST_LIBS="$(FAST_CELL_LIBS) $(MEMORY_LIBS)" CTS_ODB=$(LANE)/cts.odb DONT_USE="$(LAYOUT_DONT_USE)" \
	  MODE_SDCS="$(LANE_SHIFT_SDC) $(LANE_SDC)" SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) \
	  HOLD_MARGIN=$(LANE_HOLD_MARGIN) SETUP_MARGIN=$(LANE_SETUP_MARGIN) \
	  RESULT_ODB=$(LANE)/hold.odb RESULT_DEF=$@ REPORTS=$(LANE) \
	  $(PNR) flow/hold.tcl > $(LANE)/hold.log 2>&1

pwt_lane.groute: $(LANE)/groute.def
pwt_lane.route: $(LANE)/route.def

$(LANE)/groute.stamp: $(LANE)/hold.def FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/read_design.tcl $(LANE_SDC) constraints/ocv.sdc --text "$(LANE_ROUTE_SETTINGS)"
$(LANE)/groute.def: $(LANE)/groute.stamp
	@echo "global route of pwt_lane"
	@$(layout_env) FAST_LIBS="$(FAST_CELL_LIBS) $(MEMORY_LIBS)" SDC=$(LANE_SDC) HOLD_ODB=$(LANE)/hold.odb \
	  DONT_USE="$(LAYOUT_DONT_USE)" SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) \
	  ROUTE_ADJUSTMENT=$(LANE_ROUTE_ADJUSTMENT) ROUTE_SLACK_FLOOR=$(LANE_ROUTE_SLACK_FLOOR) \
	  RESULT_ODB=$(LANE)/groute.odb RESULT_DEF=$@ REPORTS=$(LANE) \
	  $(PNR) flow/global_route.tcl > $(LANE)/groute.log 2>&1

$(LANE)/route.stamp: $(LANE)/groute.def FORCE
	@$(STAMP) $@ $< flow/detail_route.tcl --text "$(LANE_ROUTE_SETTINGS)"
$(LANE)/route.def: $(LANE)/route.stamp
	@echo "detailed route of pwt_lane"
	@$(layout_env) FAST_LIBS="$(FAST_CELL_LIBS) $(MEMORY_LIBS)" SDC=$(LANE_SDC) GROUTE_ODB=$(LANE)/groute.odb \
	  DONT_USE="$(LAYOUT_DONT_USE)" SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) \
	  ROUTE_ADJUSTMENT=$(LANE_ROUTE_ADJUSTMENT) RESULT_ODB=$(LANE)/route.odb RESULT_DEF=$@ REPORTS=$(LANE) \
	  $(PNR) flow/detail_route.tcl > $(LANE)/route.log 2>&1

# Congestion estimate and picture of the placed lane
pwt_lane.congestion: $(LANE)/place.def
	@$(layout_env) CONGESTION_ODB=$(LANE)/place.odb SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) REPORTS=$(LANE) \
	  $(PNR) flow/congestion.tcl > $(LANE)/congestion.log 2>&1
	@grep -A11 "Final congestion report" $(LANE)/congestion.log | tail -9

pwt_lane.pictures: $(LANE)/place.def
	@$(picture_env) PICTURE_DEF=$(LANE)/place.def PICTURE_PNG=$(LANE)/place.png PICTURE_RESOLUTION=0.2 \
	  PICTURE_LAYERS="" $(VIEW) flow/picture.tcl > $(LANE)/picture.log 2>&1
	@$(picture_env) PICTURE_DEF=$(LANE)/place.def PICTURE_PNG=$(LANE)/place_m6.png PICTURE_RESOLUTION=0.2 \
	  PICTURE_LAYERS="M5 M6" $(VIEW) flow/picture.tcl >> $(LANE)/picture.log 2>&1
	@python3 flow/place_stats.py $(LANE)/place.def --json $(LANE)/place_stats.json

# Abstract and timing views of the placed lane, each corner in a session of its own
pwt_lane.views: $(LANE_VIEWS)/pwt_lane.lef

$(LANE_VIEWS)/views.stamp: $(LANE)/place.def FORCE
	@$(STAMP) $@ $< flow/lane_abstract.py flow/lane_views.tcl flow/read_design.tcl $(LANE_SDC) constraints/ocv.sdc
$(LANE_VIEWS)/pwt_lane.lef: $(LANE_VIEWS)/views.stamp
	@python3 flow/lane_abstract.py $(LANE)/place.def $@
	@for corner in slow fast typical; do \
	  echo "timing view of pwt_lane, $$corner corner"; \
	  case $$corner in slow) libs="$(SLOW_CELL_LIBS)";; fast) libs="$(FAST_CELL_LIBS)";; *) libs="$(TYPICAL_CELL_LIBS)";; esac; \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS)" SLOW_LIBS="$$libs $(MEMORY_LIBS)" LANE_VIEW=1 SDC=$(LANE_SDC) \
	    VIEW_ODB=$(LANE)/place.odb VIEW_CORNER=$$corner VIEW_LIB=$(LANE_VIEWS)/pwt_lane_$$corner.lib \
	    $(PNR) flow/lane_views.tcl > $(LANE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
$(LANE_VIEWS)/pwt_lane_slow.lib: $(LANE_VIEWS)/pwt_lane.lef ;

# ---------------------------------------------------------------- pwt_engine

ENGINE_FILES := $(shell python3 flow/design_files.py pwt_engine)
LANE_VIEW_SLOW := $(wildcard $(LANE)/views/pwt_lane_slow.lib)

pwt_engine.synth: $(ENGINE)/synth.v

$(ENGINE)/synth.stamp: FORCE
	@$(STAMP) $@ $(ENGINE_FILES) $(ENGINE_SDC) constraints/ocv.sdc tools/synth.tcl $(LANE_VIEW_SLOW) \
	  --text "$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(SYNTH_DONT_USE)"
$(ENGINE)/synth.v: $(ENGINE)/synth.stamp
	@echo "synthesis of pwt_engine"
	@SYNTH_TOP=pwt_engine SYNTH_OUT=$(ENGINE) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(ENGINE_FILES)" \
	  SYNTH_SDC=$(ENGINE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(LANE_VIEW_SLOW)" SYNTH_BLACKBOXES="$(MEMORIES) pwt_lane" \
	  $(SYNTH) > $(ENGINE)/synth.log 2>&1

pwt_engine.floorplan: $(ENGINE)/floorplan.odb
pwt_engine.place: $(ENGINE)/place.def

engine_layout_env = CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS) $(LANE_VIEWS)/pwt_lane.lef" \
  SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(LANE_VIEWS)/pwt_lane_slow.lib"

$(ENGINE)/floorplan.stamp: $(ENGINE)/synth.v $(LANE_VIEWS)/pwt_lane.lef $(LANE_VIEWS)/pwt_lane_slow.lib FORCE
	@$(STAMP) $@ $(ENGINE)/synth.v $(LANE_VIEWS)/pwt_lane.lef $(LANE_VIEWS)/pwt_lane_slow.lib flow/engine_floorplan.py flow/layout_data.py \
	  flow/floorplan.tcl flow/read_design.tcl flow/pdn_engine.tcl flow/scan_swap.tcl flow/macro_ties.tcl $(ENGINE_SDC) constraints/ocv.sdc \
	  --text "$(ENGINE_FLOORPLAN_SETTINGS)"
$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.stamp
	@echo "floorplan of pwt_engine"
	@python3 flow/engine_floorplan.py $(ENGINE)/synth.v --lane-lef $(LANE_VIEWS)/pwt_lane.lef \
	  --tcl $(ENGINE)/floorplan_plan.tcl --json $(ENGINE)/floorplan_plan.json
	@$(engine_layout_env) NETLIST=$(ENGINE)/synth.v TOP=pwt_engine SDC=$(ENGINE_SDC) \
	  FLOORPLAN_PLAN=$(ENGINE)/floorplan_plan.tcl PDN_SCRIPT=flow/pdn_engine.tcl RESULT_ODB=$@ \
	  RESULT_DEF=$(ENGINE)/floorplan.def $(PNR) flow/floorplan.tcl > $(ENGINE)/floorplan.log 2>&1

$(ENGINE)/global.stamp: $(ENGINE)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/global_place.tcl flow/scan_stitch.tcl $(ENGINE_SDC) \
	  --text "$(ENGINE_PLACE_SETTINGS) $(LAYOUT_DONT_USE)"
$(ENGINE)/global.odb: $(ENGINE)/global.stamp
	@echo "global placement of pwt_engine"
	@$(engine_layout_env) SDC=$(ENGINE_SDC) FLOORPLAN_ODB=$(ENGINE)/floorplan.odb DONT_USE="$(LAYOUT_DONT_USE)" \
	  SIGNAL_LAYERS=$(ENGINE_SIGNAL_LAYERS) CLOCK_LAYERS=$(ENGINE_CLOCK_LAYERS) \
	  SCAN_CHAINS="$(ENGINE_SCAN_CHAINS)" SYNC_PATTERN="$(ENGINE_SYNC_PATTERN)" PLACE_DENSITY=$(ENGINE_PLACE_DENSITY) \
	  RESULT_ODB=$@ RESULT_DEF=$(ENGINE)/global.def RESULT_NETLIST=$(ENGINE)/global.v REPORTS=$(ENGINE) \
	  $(PNR) flow/global_place.tcl > $(ENGINE)/global.log 2>&1

$(ENGINE)/place.stamp: $(ENGINE)/global.odb FORCE
	@$(STAMP) $@ $< flow/detail_place.tcl $(ENGINE_SDC) --text "$(LAYOUT_DONT_USE) $(ENGINE_SIGNAL_LAYERS) $(ENGINE_CLOCK_LAYERS)"
$(ENGINE)/place.def: $(ENGINE)/place.stamp
	@echo "detailed placement of pwt_engine"
	@$(engine_layout_env) SDC=$(ENGINE_SDC) GLOBAL_ODB=$(ENGINE)/global.odb DONT_USE="$(LAYOUT_DONT_USE)" \
	  SIGNAL_LAYERS=$(ENGINE_SIGNAL_LAYERS) CLOCK_LAYERS=$(ENGINE_CLOCK_LAYERS) \
	  RESULT_ODB=$(ENGINE)/place.odb RESULT_DEF=$@ REPORTS=$(ENGINE) \
	  $(PNR) flow/detail_place.tcl > $(ENGINE)/place.log 2>&1

pwt_engine.congestion: $(ENGINE)/place.def
	@$(engine_layout_env) CONGESTION_ODB=$(ENGINE)/place.odb SIGNAL_LAYERS=$(ENGINE_SIGNAL_LAYERS) CLOCK_LAYERS=$(ENGINE_CLOCK_LAYERS) REPORTS=$(ENGINE) \
	  $(PNR) flow/congestion.tcl > $(ENGINE)/congestion.log 2>&1
	@grep -A12 "Final congestion report" $(ENGINE)/congestion.log | tail -10

pwt_engine.pictures: $(ENGINE)/place.def
	@$(picture_env) PICTURE_DEF=$(ENGINE)/place.def PICTURE_PNG=$(ENGINE)/place.png PICTURE_RESOLUTION=0.6 \
	  PICTURE_LAYERS="" $(VIEW) flow/picture.tcl > $(ENGINE)/picture.log 2>&1
	@python3 flow/place_stats.py $(ENGINE)/place.def --extra-lef $(LANE_VIEWS)/pwt_lane.lef --json $(ENGINE)/place_stats.json

# Supply sources for the drop analysis, to be pasted into the engine's sign-off configuration
pwt_engine.power_sources: $(ENGINE)/place.def flow/bump_sources.py
	@python3 flow/bump_sources.py $(ENGINE)/place.def $(ENGINE)/power_sources.toml

# ---------------------------------------------------------------- continuous integration

# The lane through global placement, held to its constraints, the RTL and the floorplan targets
ci-flow: $(LANE)/global.odb
	@echo "checks of the placed pwt_lane, functional constraints"
	@$(layout_env) CHECK_ODB=$(LANE)/global.odb CHECK_SDC=$(LANE_SDC) CHECK_MACROS=11 CHECK_DEF=$(LANE)/global_legal.def \
	  $(PNR) flow/checks.tcl > $(LANE)/checks_func.log 2>&1 || { grep FAIL $(LANE)/checks_func.log; exit 1; }
	@echo "checks of the placed pwt_lane, shift constraints"
	@$(layout_env) CHECK_ODB=$(LANE)/global.odb CHECK_SDC=$(LANE_SHIFT_SDC) CHECK_MACROS=11 \
	  $(PNR) flow/checks.tcl > $(LANE)/checks_shift.log 2>&1 || { grep FAIL $(LANE)/checks_shift.log; exit 1; }
	@echo "equivalence of the placed pwt_lane with its RTL"
	@EQUIV_TOP=pwt_lane EQUIV_NETLIST=$(LANE)/global.v EQUIV_STAGES=$(LANE)/stages EQUIV_FILES="$(LANE_FILES)" \
	  EQUIV_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" EQUIV_BLACKBOXES="$(MEMORIES)" EQUIV_REMOVE=scan_out \
	  EQUIV_IGNORED="TAPCELL_ASAP7_75t_L" EQUIV_DIR=$(LANE)/equiv EQUIV_THREADS=$(THREADS) $(EQUIV)
	@echo "floorplan and scan targets of pwt_lane"
	@python3 scripts/check_floorplan.py --level pwt_lane --def $(LANE)/global_legal.def --settings flow/settings/pwt_lane.mk

check-floorplan: $(LANE)/place.def $(ENGINE)/place.def
	@python3 scripts/check_floorplan.py --level pwt_lane --def $(LANE)/place.def --settings flow/settings/pwt_lane.mk
	@python3 scripts/check_floorplan.py --level pwt_engine --def $(ENGINE)/place.def --settings flow/settings/pwt_engine.mk

# The check must fail on a floorplan with known faults, each of which it has to name
check-floorplan-bad:
	@mkdir -p build
	@! python3 scripts/check_floorplan.py --level pwt_lane --def tests/cases/lane_floorplan_bad.def \
	  --settings flow/settings/pwt_lane.mk > build/check_floorplan_bad.txt
	@for fault in "do not face each other" "not on the south edge" "not reserved across the lane" "crosses the reserved tracks" "keep-out"; do \
	  grep -q "$$fault" build/check_floorplan_bad.txt || { echo "check_floorplan missed: $$fault"; exit 1; }; done
	@echo "check_floorplan finds every fault of tests/cases/lane_floorplan_bad.def"

# ---------------------------------------------------------------- bench, model and sign-off

include checks.mk

