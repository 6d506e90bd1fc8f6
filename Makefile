# Implementation flow of the plane-wave translation engine
#
# Every stage keeps a stamp of its inputs' content (build/LEVEL/STAGE.stamp), so a stage runs
# again only when a script, a setting or an upstream result has changed, not when a date has.

include tools/tools.mk
include flow/settings/kit.mk
include flow/settings/pwt_lane.mk
include flow/settings/pwt_engine.mk

# Speed grade. Empty for the 1.1 GHz grade of the first implementation; GRADE=1g2 builds the 1.2 GHz
# grade of the same RTL in the same outlines, with its own constraints, settings (read after the
# base's, which they override), build folders and views. Each grade's targets are also named after
# its configurations: make pwt_lane_1g2.place is make GRADE=1g2 pwt_lane.place.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
CLK_PERIOD_PS := 909
ifneq ($(GRADE),)
include flow/settings/pwt_lane$(GRADE_SUFFIX).mk
include flow/settings/pwt_engine$(GRADE_SUFFIX).mk
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE help synth floorplan place pictures ci-flow check-floorplan check-floorplan-bad check-spares-bad pwt_lane.congestion \
  pwt_lane.pictures pwt_lane.bank-loops pwt_engine.congestion pwt_engine.pictures pwt_engine.power_sources \
  pwt_lane.synth pwt_lane.floorplan pwt_lane.place pwt_lane.views pwt_engine.synth pwt_engine.floorplan \
  pwt_engine.place pwt_engine.views handoff pwt_lane.handoff pwt_engine.handoff route-pictures layouts signoff

STAMP = python3 flow/stamp.py
LANE := build/pwt_lane$(GRADE_SUFFIX)
LANE_VIEWS := $(LANE)/views
ENGINE := build/pwt_engine$(GRADE_SUFFIX)
# The routed engine that a grade delivers. The 1.2 GHz grade's carries late change 4 in metal and via
# layers (eco1g2.mk), so its sign-off, timing views, checks and hand-off read that one.
ENGINE_DELIVERED := $(if $(GRADE),build/eco/$(GRADE)/pwt_engine,$(ENGINE))

# Pictures come from OpenROAD's viewer, without a display
VIEW = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
GDS_MERGE = klayout -zz -r flow/gds_merge.py
picture_env = CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS) $(wildcard $(LANE_VIEWS)/pwt_lane.lef)"

help:
	@echo "make synth | floorplan | place       both levels, up to that stage"
	@echo "make pwt_lane.place                  one level"
	@echo "make pwt_lane.views                  abstract, pin order, timing views and constraints of the routed lane"
	@echo "make ci-flow                         lane through global placement, equivalence, floorplan check"
	@echo "make check-floorplan                 both placed levels against the floorplan and scan targets"
	@echo "make check-floorplan-bad             the check must find the faults of tests/cases"
	@echo "make layouts-1g2                     both levels of the 1.2 GHz grade to GDS and their views, and late change 4"
	@echo "                                     on its engine (make eco-1g2); every level target of the grade is named"
	@echo "                                     after its configuration (pwt_lane_1g2.place)"
	@echo "make eco-1g2                         the grade's routed engine changed in metal (ring node, version 5)"
	@echo "make eco-1g2-bench-on-base           the lone-beat run must fail on the grade's base RTL"
	@echo "make pwt_lane.bank-loops             the banks' read-add-write loops of the routed lane, cells and wires apart"
	@echo "make checks-1g2                      the project's checks on the 1.2 GHz grade's sign-off data and placed levels"
	@echo "make signoff-1g2                     the grade's layouts, both its sign-offs and make checks-1g2"
	@echo "make handoff-1g2                     hand-off views of the grade in build/handoff/1g2"
	@echo "make check-bad-1g2                   the checks that take the period must fail the case of tests/cases/bad_period at 833 ps"
	@echo "make pwt_lane.gds | pwt_engine.gds   one level to its GDS, with every stage before"
	@echo "make layouts                         both levels to GDS and their views"
	@echo "make handoff                         hand-off views of both levels in build/handoff/base, with a manifest:"
	@echo "                                     GDS, LEF, pin order, netlist, Liberty and sign-off SPEF at SS, TT and FF,"
	@echo "                                     standalone SDC of each mode; the SPEF need the sign-off runs (make signoff)"
	@echo "make pwt_lane.handoff                one level of it, as is pwt_engine.handoff; HANDOFF_LANE_SIGNOFF=DIR"
	@echo "                                     (HANDOFF_ENGINE_SIGNOFF) takes the SPEF from another sign-off output"
	@echo "make route-pictures                  pictures of both routed levels"
	@echo "make signoff                         every level, revision and grade from the RTL, the sign-off of all nine"
	@echo "                                     configurations and the project's checks; SIGNOFF_FLAGS=--release for"
	@echo "                                     a release (or --record), SIGNOFF_PARALLEL=2 SIGNOFF_THREADS=7 side by side"
	@echo "make eco1, make eco2                 the late-change revisions of the routed levels"
	@echo "make eco-handoff                     the same for the late-change revisions, in build/handoff/eco1 and eco2,"
	@echo "                                     the SPEF from their sign-off runs (make signoff-eco)"
	@echo "make check-sdc-bad                   the standalone SDC check must find the faults of tests/cases/bad_sdc"
	@echo "make bench-version-bad               the bench must fail when it expects other versions than the RTL's"
	@echo "make eco3-source                     sources, cases and design descriptions of revision eco3"
	@echo "make eco3-bench-on-eco2              the bench of eco3 must fail on the RTL of eco2"
	@echo "make eco3-mutants                    the bench of eco3 must fail on every mutant in tests/eco3_mutants"
	@echo "make eco4                            revision eco4: the engine of eco3 changed in metal (ring node, version 4)"
	@echo "make eco4-bench-on-eco3              the bench's lone-beat runs must fail on the RTL of eco3"
	@echo "make eco4-mutants                    the bench of eco4 must fail on every mutant in tests/eco4_mutants"

synth: pwt_lane.synth pwt_engine.synth
floorplan: pwt_lane.floorplan pwt_engine.floorplan
place: pwt_lane.place pwt_engine.place

# Spare islands and revision-ID pairs, placed after the first global placement
SPARE_SETTINGS = $(SPARE_ISLAND) $(SPARE_SHARE) $(SPARE_REACH) $(REVISION_TIES)
spare_env = SPARE_ISLAND="$(SPARE_ISLAND)" SPARE_SHARE=$(SPARE_SHARE) SPARE_REACH=$(SPARE_REACH) SPARE_CLOCK=clk \
  REVISION_TIES=$(REVISION_TIES)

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
	  flow/pdn_lane.tcl flow/scan_swap.tcl flow/macro_ties.tcl flow/sweep.tcl $(LANE_SDC) constraints/ocv.sdc --text "$(LANE_FLOORPLAN_SETTINGS)"
$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	@echo "floorplan of pwt_lane"
	@python3 flow/lane_floorplan.py $(LANE)/synth.v --tcl $(LANE)/floorplan_plan.tcl --json $(LANE)/floorplan_plan.json
	@$(layout_env) NETLIST=$(LANE)/synth.v TOP=pwt_lane SDC=$(LANE_SDC) FLOORPLAN_PLAN=$(LANE)/floorplan_plan.tcl \
	  PDN_SCRIPT=flow/pdn_lane.tcl RESULT_ODB=$@ RESULT_DEF=$(LANE)/floorplan.def \
	  $(PNR) flow/floorplan.tcl > $(LANE)/floorplan.log 2>&1

$(LANE)/global.stamp: $(LANE)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(LANE)/floorplan_plan.tcl flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/sweep.tcl $(LANE_SDC) \
	  --text "$(LANE_PLACE_SETTINGS) $(LAYOUT_DONT_USE) $(SPARE_SETTINGS)"
$(LANE)/global.odb: $(LANE)/global.stamp
	@echo "global placement of pwt_lane"
	@$(layout_env) SDC=$(LANE_SDC) FLOORPLAN_ODB=$(LANE)/floorplan.odb DONT_USE="$(LAYOUT_DONT_USE)" SCAN_CHAINS="$(LANE_SCAN_CHAINS)" \
	  FLOORPLAN_PLAN=$(LANE)/floorplan_plan.tcl $(spare_env) \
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

# Layout tool inputs of the lane's stages from the clock tree on
LANE_ENV = $(layout_env)
LANE_FAST_LIBS = $(FAST_CELL_LIBS) $(MEMORY_LIBS)
LANE_CLOCK_MEMORIES = $(MEMORIES)
LANE_MACRO_LEFS = $(MEMORY_LEFS)
LANE_GDS_LIBRARIES = $(CELL_GDS)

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

# The banks' read-add-write loops of the routed lane, cells and wires apart; LOOP_SDC times them against
# other constraints, such as the 1.2 GHz grade's on the 1.1 GHz lane
LOOP_SDC ?= $(LANE_SDC)
LOOP_REPORT ?= $(LANE)/bank_loops.txt
pwt_lane.bank-loops: $(LANE)/final.def
	@$(layout_env) LOOP_ODB=$(LANE)/final.odb LOOP_SPEF=$(LANE)/final.spef SDC=$(LOOP_SDC) LOOP_REPORT=$(LOOP_REPORT) \
	  $(PNR) flow/bank_loops.tcl > $(LOOP_REPORT:.txt=.log) 2>&1
	@python3 flow/bank_loops.py $(LOOP_REPORT)

# Abstract, pin order, timing views and constraints of the routed lane, each corner in a session of its own
pwt_lane.views: $(LANE_VIEWS)/pwt_lane.lef

$(LANE_VIEWS)/views.stamp: $(LANE)/final.def FORCE
	@$(STAMP) $@ $< $(LANE)/final.spef flow/lane_abstract.py flow/pin_order.py flow/views.tcl flow/write_sdc.tcl \
	  flow/read_design.tcl $(LANE_SDC) $(LANE_SHIFT_SDC) constraints/ocv.sdc
$(LANE_VIEWS)/pwt_lane.lef: $(LANE_VIEWS)/views.stamp
	@python3 flow/lane_abstract.py $(LANE)/final.def $@
	@python3 flow/pin_order.py $(LANE)/final.def $(LANE_VIEWS)/pwt_lane.pins
	@for corner in slow typical fast; do \
	  echo "timing view of pwt_lane, $$corner corner"; \
	  case $$corner in slow) libs="$(SLOW_CELL_LIBS)";; fast) libs="$(FAST_CELL_LIBS)";; *) libs="$(TYPICAL_CELL_LIBS)";; esac; \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS)" SLOW_LIBS="$$libs $(MEMORY_LIBS)" \
	    LANE_VIEW=1 SDC=$(LANE_SDC) VIEW_ODB=$(LANE)/final.odb VIEW_SPEF=$(LANE)/final.spef VIEW_CELL=pwt_lane \
	    VIEW_CORNER=$$corner VIEW_LIB=$(LANE_VIEWS)/pwt_lane_$$corner.lib \
	    $(PNR) flow/views.tcl > $(LANE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	@for entry in func:$(LANE_SDC) shift:$(LANE_SHIFT_SDC); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS)" SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" SDC=$$sdc \
	    VIEW_ODB=$(LANE)/final.odb VIEW_SPEF=$(LANE)/final.spef VIEW_SDC=$(LANE_VIEWS)/pwt_lane.$$mode.sdc \
	    $(PNR) flow/write_sdc.tcl > $(LANE_VIEWS)/pwt_lane.$$mode.sdc.log 2>&1 || exit 1; \
	done
$(LANE_VIEWS)/pwt_lane_slow.lib $(LANE_VIEWS)/pwt_lane_typical.lib $(LANE_VIEWS)/pwt_lane_fast.lib: $(LANE_VIEWS)/pwt_lane.lef ;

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
	  flow/floorplan.tcl flow/read_design.tcl flow/pdn_engine.tcl flow/scan_swap.tcl flow/macro_ties.tcl flow/sweep.tcl $(ENGINE_SDC) constraints/ocv.sdc \
	  --text "$(ENGINE_FLOORPLAN_SETTINGS)"
$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.stamp
	@echo "floorplan of pwt_engine"
	@python3 flow/engine_floorplan.py $(ENGINE)/synth.v --lane-lef $(LANE_VIEWS)/pwt_lane.lef \
	  --tcl $(ENGINE)/floorplan_plan.tcl --json $(ENGINE)/floorplan_plan.json
	@$(engine_layout_env) NETLIST=$(ENGINE)/synth.v TOP=pwt_engine SDC=$(ENGINE_SDC) \
	  FLOORPLAN_PLAN=$(ENGINE)/floorplan_plan.tcl PDN_SCRIPT=flow/pdn_engine.tcl RESULT_ODB=$@ \
	  RESULT_DEF=$(ENGINE)/floorplan.def $(PNR) flow/floorplan.tcl > $(ENGINE)/floorplan.log 2>&1

$(ENGINE)/global.stamp: $(ENGINE)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(ENGINE)/floorplan_plan.tcl flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/sweep.tcl \
	  $(ENGINE_SDC) --text "$(ENGINE_PLACE_SETTINGS) $(LAYOUT_DONT_USE) $(SPARE_SETTINGS)"
$(ENGINE)/global.odb: $(ENGINE)/global.stamp
	@echo "global placement of pwt_engine"
	@$(engine_layout_env) SDC=$(ENGINE_SDC) FLOORPLAN_ODB=$(ENGINE)/floorplan.odb DONT_USE="$(LAYOUT_DONT_USE)" \
	  SIGNAL_LAYERS=$(ENGINE_SIGNAL_LAYERS) CLOCK_LAYERS=$(ENGINE_CLOCK_LAYERS) \
	  SCAN_CHAINS="$(ENGINE_SCAN_CHAINS)" SYNC_PATTERN="$(ENGINE_SYNC_PATTERN)" PLACE_DENSITY=$(ENGINE_PLACE_DENSITY) \
	  FLOORPLAN_PLAN=$(ENGINE)/floorplan_plan.tcl $(spare_env) \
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

# Layout tool inputs of the engine's stages from the clock tree on: the lane by its views
ENGINE_ENV = $(engine_layout_env)
ENGINE_FAST_LIBS = $(FAST_CELL_LIBS) $(MEMORY_LIBS) $(LANE_VIEWS)/pwt_lane_fast.lib
ENGINE_VIEW_FILES = $(LANE_VIEWS)/pwt_lane.lef $(LANE_VIEWS)/pwt_lane_slow.lib $(LANE_VIEWS)/pwt_lane_fast.lib
ENGINE_CLOCK_MEMORIES =
ENGINE_MACRO_LEFS = $(MEMORY_LEFS) $(LANE_VIEWS)/pwt_lane.lef
ENGINE_GDS_LIBRARIES = $(CELL_GDS) $(LANE)/final.gds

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

# ---------------------------------------------------------------- layout stages of both levels
#
# From the clock tree to the GDS the stages are the same at both levels: $(1) is the level, $(2) its build
# folder and $(3) the prefix of its settings. Each stage saves a database and a DEF, and runs again only
# when its stamp changes.

define layout_stages
$(1).cts: $(2)/cts.def
$(1).hold: $(2)/hold.def
$(1).groute: $(2)/groute.def
$(1).route: $(2)/route.def
$(1).eco: $(2)/eco.def
$(1).final: $(2)/final.def
$(1).gds: $(2)/final.gds

$(2)/cts.stamp: $(2)/place.def FORCE
	@$$(STAMP) $$@ $$< flow/clock_tree.tcl flow/clock_trunk.tcl flow/clock_path.py flow/read_design.tcl $$($(3)_SDC) constraints/ocv.sdc $$($(3)_VIEW_FILES) \
	  --text "$$($(3)_CLOCK_SETTINGS) $$(LAYOUT_DONT_USE) $$($(3)_SIGNAL_LAYERS) $$($(3)_CLOCK_LAYERS)"
$(2)/cts.def: $(2)/cts.stamp
	@echo "clock tree of $(1)"
	@$$($(3)_ENV) SDC=$$($(3)_SDC) PLACE_ODB=$(2)/place.odb DONT_USE="$$(LAYOUT_DONT_USE)" \
	  SIGNAL_LAYERS=$$($(3)_SIGNAL_LAYERS) CLOCK_LAYERS=$$($(3)_CLOCK_LAYERS) CLOCK_BUFFERS="$$($(3)_CLOCK_BUFFERS)" \
	  CLOCK_ROOT_BUFFER=$$($(3)_CLOCK_ROOT_BUFFER) CLOCK_CLUSTER_SIZE=$$($(3)_CLOCK_CLUSTER_SIZE) \
	  CLOCK_MAX_SKEW=$$($(3)_CLOCK_MAX_SKEW) CLOCK_MEMORIES="$$($(3)_CLOCK_MEMORIES)" \
	  CLOCK_MEMORY_BUFFER=$$($(3)_CLOCK_MEMORY_BUFFER) SETUP_MARGIN=$$($(3)_SETUP_MARGIN) \
	  CLOCK_TRUNK_BLOCKS="$$($(3)_CLOCK_TRUNK_BLOCKS)" CLOCK_TRUNK_PORT=$$($(3)_CLOCK_TRUNK_PORT) \
	  CLOCK_TRUNK_CLOCK=$$($(3)_CLOCK_TRUNK_CLOCK) CLOCK_TRUNK_BUFFER=$$($(3)_CLOCK_TRUNK_BUFFER) \
	  CLOCK_TRUNK_TRIM="$$($(3)_CLOCK_TRUNK_TRIM)" CLOCK_TRUNK_SEGMENT=$$($(3)_CLOCK_TRUNK_SEGMENT) \
	  CLOCK_DELAY_BUFFER=$$($(3)_CLOCK_DELAY_BUFFER) CLOCK_BLOCK_VIEW=$$($(3)_CLOCK_BLOCK_VIEW) \
	  CLOCK_BLOCK_OFFSET=$$($(3)_CLOCK_BLOCK_OFFSET) CLOCK_BLOCK_TOLERANCE=$$($(3)_CLOCK_BLOCK_TOLERANCE) \
	  RESULT_ODB=$(2)/cts.odb RESULT_DEF=$$@ REPORTS=$(2) \
	  $$(PNR) flow/clock_tree.tcl > $(2)/cts.log 2>&1

$(2)/hold.stamp: $(2)/cts.def FORCE
	@$$(STAMP) $$@ $$< flow/hold.tcl flow/read_design.tcl tools/layout_hooks.tcl $$($(3)_SDC) $$($(3)_SHIFT_SDC) constraints/ocv.sdc $$($(3)_VIEW_FILES) \
	  --text "$$($(3)_HOLD_SETTINGS) $$(LAYOUT_DONT_USE) $$($(3)_SIGNAL_LAYERS) $$($(3)_CLOCK_LAYERS)"
$(2)/hold.def: $(2)/hold.stamp
	@echo "hold repair of $(1)"
	@$$($(3)_ENV) FAST_LIBS="$$($(3)_FAST_LIBS)" CTS_ODB=$(2)/cts.odb DONT_USE="$$(LAYOUT_DONT_USE)" \
	  MODE_SDCS="$$($(3)_SHIFT_SDC) $$($(3)_SDC)" SIGNAL_LAYERS=$$($(3)_SIGNAL_LAYERS) CLOCK_LAYERS=$$($(3)_CLOCK_LAYERS) \
	  HOLD_MARGIN=$$($(3)_HOLD_MARGIN) SETUP_MARGIN=$$($(3)_SETUP_MARGIN) \
	  RESULT_ODB=$(2)/hold.odb RESULT_DEF=$$@ REPORTS=$(2) \
	  $$(PNR) flow/hold.tcl > $(2)/hold.log 2>&1

$(2)/groute.stamp: $(2)/hold.def FORCE
	@$$(STAMP) $$@ $$< flow/global_route.tcl flow/read_design.tcl $$($(3)_SDC) constraints/ocv.sdc --text "$$($(3)_ROUTE_SETTINGS)"
$(2)/groute.def: $(2)/groute.stamp
	@echo "global route of $(1)"
	@$$($(3)_ENV) FAST_LIBS="$$($(3)_FAST_LIBS)" SDC=$$($(3)_SDC) HOLD_ODB=$(2)/hold.odb \
	  DONT_USE="$$(LAYOUT_DONT_USE)" SIGNAL_LAYERS=$$($(3)_SIGNAL_LAYERS) CLOCK_LAYERS=$$($(3)_CLOCK_LAYERS) \
	  ROUTE_ADJUSTMENT=$$($(3)_ROUTE_ADJUSTMENT) ROUTE_SLACK_FLOOR=$$($(3)_ROUTE_SLACK_FLOOR) \
	  RESULT_ODB=$(2)/groute.odb RESULT_DEF=$$@ REPORTS=$(2) \
	  $$(PNR) flow/global_route.tcl > $(2)/groute.log 2>&1

$(2)/route.stamp: $(2)/groute.def FORCE
	@$$(STAMP) $$@ $$< flow/detail_route.tcl --text "$$($(3)_ROUTE_SETTINGS)"
$(2)/route.def: $(2)/route.stamp
	@echo "detailed route of $(1)"
	@$$($(3)_ENV) FAST_LIBS="$$($(3)_FAST_LIBS)" SDC=$$($(3)_SDC) GROUTE_ODB=$(2)/groute.odb \
	  DONT_USE="$$(LAYOUT_DONT_USE)" SIGNAL_LAYERS=$$($(3)_SIGNAL_LAYERS) CLOCK_LAYERS=$$($(3)_CLOCK_LAYERS) \
	  ROUTE_ADJUSTMENT=$$($(3)_ROUTE_ADJUSTMENT) RESULT_ODB=$(2)/route.odb RESULT_DEF=$$@ REPORTS=$(2) \
	  $$(PNR) flow/detail_route.tcl > $(2)/route.log 2>&1

# The last timing misses are repaired on the routed database, with extracted parasitics
$(2)/eco.stamp: $(2)/route.def FORCE
	@$$(STAMP) $$@ $$< flow/eco.tcl flow/read_design.tcl tools/layout_hooks.tcl $$($(3)_SDC) $$($(3)_SHIFT_SDC) constraints/ocv.sdc \
	  --text "$$($(3)_HOLD_SETTINGS) $$(LAYOUT_DONT_USE) $$($(3)_SIGNAL_LAYERS) $$($(3)_CLOCK_LAYERS)"
$(2)/eco.def: $(2)/eco.stamp
	@echo "repair of the routed $(1)"
	@$$($(3)_ENV) FAST_LIBS="$$($(3)_FAST_LIBS)" ROUTE_ODB=$(2)/route.odb DONT_USE="$$(LAYOUT_DONT_USE)" \
	  MODE_SDCS="$$($(3)_SHIFT_SDC) $$($(3)_SDC)" SIGNAL_LAYERS=$$($(3)_SIGNAL_LAYERS) CLOCK_LAYERS=$$($(3)_CLOCK_LAYERS) \
	  HOLD_MARGIN=$$($(3)_HOLD_MARGIN) RESULT_ODB=$(2)/eco.odb RESULT_DEF=$$@ REPORTS=$(2) \
	  $$(PNR) flow/eco.tcl > $(2)/eco.log 2>&1

$(2)/final.stamp: $(2)/eco.def FORCE
	@$$(STAMP) $$@ $$< flow/finish.tcl flow/read_design.tcl $$($(3)_SDC) $$($(3)_SHIFT_SDC) constraints/ocv.sdc \
	  --text "$$(FILL_CELLS)"
$(2)/final.def: $(2)/final.stamp
	@echo "fill and final views of $(1)"
	@$$($(3)_ENV) FAST_LIBS="$$($(3)_FAST_LIBS)" ROUTE_ODB=$(2)/eco.odb FILL_CELLS="$$(FILL_CELLS)" \
	  MODE_SDCS="$$($(3)_SHIFT_SDC) $$($(3)_SDC)" RESULT_ODB=$(2)/final.odb RESULT_DEF=$$@ RESULT_NETLIST=$(2)/final.v \
	  RESULT_SPEF=$(2)/final.spef REPORTS=$(2) \
	  $$(PNR) flow/finish.tcl > $(2)/final.log 2>&1

$(2)/final.gds: $(2)/final.def flow/gds_merge.py $$($(3)_GDS_LIBRARIES)
	@echo "GDS of $(1)"
	@$$(GDS_MERGE) -rd def=$$< -rd gds=$$@ -rd lefs="$$(TECH_LEF) $$(CELL_LEFS) $$($(3)_MACRO_LEFS)" \
	  -rd libraries="$$($(3)_GDS_LIBRARIES)" -rd empty="$$(EMPTY_CELLS)" > $(2)/gds.log 2>&1
endef

$(eval $(call layout_stages,pwt_lane,$(LANE),LANE))
$(eval $(call layout_stages,pwt_engine,$(ENGINE),ENGINE))

# ---------------------------------------------------------------- hand-off views, pictures and sign-off

ENGINE_VIEWS := $(ENGINE)/views

# Abstract, pin order, timing views and constraints of the routed engine, each corner in a session of its own
pwt_engine.views: $(ENGINE_VIEWS)/pwt_engine.lef $(ENGINE_VIEWS)/pwt_engine.pins

$(ENGINE_VIEWS)/views.stamp: $(ENGINE)/final.def FORCE
	@$(STAMP) $@ $< $(ENGINE)/final.spef $(ENGINE_VIEW_FILES) flow/views.tcl flow/write_sdc.tcl flow/read_design.tcl \
	  flow/engine_abstract.py $(ENGINE)/floorplan_plan.json $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) constraints/ocv.sdc
$(ENGINE_VIEWS)/pwt_engine.lef: $(ENGINE_VIEWS)/views.stamp
	@for corner in slow typical fast; do \
	  echo "timing view of pwt_engine, $$corner corner"; \
	  case $$corner in slow) libs="$(SLOW_CELL_LIBS)";; fast) libs="$(FAST_CELL_LIBS)";; *) libs="$(TYPICAL_CELL_LIBS)";; esac; \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(ENGINE_MACRO_LEFS)" SLOW_LIBS="$$libs $(MEMORY_LIBS) $(LANE_VIEWS)/pwt_lane_$$corner.lib" \
	    ENGINE_VIEW=1 SDC=$(ENGINE_SDC) VIEW_ODB=$(ENGINE)/final.odb VIEW_SPEF=$(ENGINE)/final.spef VIEW_CELL=pwt_engine \
	    VIEW_CORNER=$$corner VIEW_LIB=$(ENGINE_VIEWS)/pwt_engine_$$corner.lib VIEW_LEF=$$([ $$corner = slow ] && echo $@) \
	    $(PNR) flow/views.tcl > $(ENGINE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	@python3 flow/engine_abstract.py $@ --plan $(ENGINE)/floorplan_plan.json
	@for entry in func:$(ENGINE_SDC) shift:$(ENGINE_SHIFT_SDC); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  $(engine_layout_env) SDC=$$sdc VIEW_ODB=$(ENGINE)/final.odb VIEW_SPEF=$(ENGINE)/final.spef \
	    VIEW_SDC=$(ENGINE_VIEWS)/pwt_engine.$$mode.sdc $(PNR) flow/write_sdc.tcl > $(ENGINE_VIEWS)/pwt_engine.$$mode.sdc.log 2>&1 || exit 1; \
	done

# Pin order of a routed engine: $(1) its DEF, $(2) its views folder
define engine_pins
$(2)/pins.stamp: $(1) FORCE
	@mkdir -p $(2)
	@$$(STAMP) $$@ $(1) flow/pin_order.py
$(2)/pwt_engine.pins: $(2)/pins.stamp
	@python3 flow/pin_order.py $(1) $$@
endef

$(eval $(call engine_pins,$(ENGINE)/final.def,$(ENGINE_VIEWS)))

# Every view that chip integration takes, by revision and level, in build/handoff/REVISION/LEVEL with the
# revision's MANIFEST.txt. The SPEF are the sign-off's own extraction at each corner, so a level's hand-off
# fails while its configuration has no whole sign-off run; the flow's final.spef is not delivered.
HANDOFF := build/handoff
SIGNOFF_RUNS ?= build/signoff
HANDOFF_LANE_SIGNOFF ?= $(SIGNOFF_RUNS)/pwt_lane$(GRADE_SUFFIX)
HANDOFF_ENGINE_SIGNOFF ?= $(SIGNOFF_RUNS)/pwt_engine$(GRADE_SUFFIX)
# The 1.2 GHz grade is handed off as a revision of its own, in build/handoff/1g2
HANDOFF_REVISION := $(if $(GRADE),$(GRADE),base)
HANDOFF_LEVEL = python3 flow/handoff.py --out $(HANDOFF)

handoff: layouts
	@$(MAKE) --no-print-directory pwt_lane.handoff pwt_engine.handoff

pwt_lane.handoff: $(LANE)/final.gds $(LANE_VIEWS)/pwt_lane.lef
	@$(HANDOFF_LEVEL) --revision $(HANDOFF_REVISION) --level pwt_lane --gds $(LANE)/final.gds --netlist $(LANE)/final.v \
	  --layout $(LANE) --views $(LANE_VIEWS) --signoff $(HANDOFF_LANE_SIGNOFF) \
	  --libs $(SIGNOFF_VIEWS)/pwt_lane$(GRADE_SUFFIX)

pwt_engine.handoff: $(ENGINE_DELIVERED)/final.gds $(ENGINE_DELIVERED)/views/pwt_engine.lef $(ENGINE_DELIVERED)/views/pwt_engine.pins
	@$(HANDOFF_LEVEL) --revision $(HANDOFF_REVISION) --level pwt_engine --gds $(ENGINE_DELIVERED)/final.gds \
	  --netlist $(ENGINE_DELIVERED)/final.v --layout $(ENGINE_DELIVERED) --views $(ENGINE_DELIVERED)/views \
	  --signoff $(HANDOFF_ENGINE_SIGNOFF) --libs $(SIGNOFF_VIEWS)/pwt_engine$(GRADE_SUFFIX) \
	  $(if $(GRADE),--note "the grade's routed engine with late change 4 in metal and via layers only")

# Pictures of both routed levels
route-pictures: $(LANE)/final.def $(ENGINE)/final.def
	@$(picture_env) PICTURE_DEF=$(LANE)/final.def PICTURE_PNG=$(LANE)/final.png PICTURE_RESOLUTION=0.4 \
	  PICTURE_LAYERS="M1 M2 M3 M4 M5 M6" $(VIEW) flow/picture.tcl > $(LANE)/final_picture.log 2>&1
	@$(picture_env) PICTURE_DEF=$(ENGINE)/final.def PICTURE_PNG=$(ENGINE)/final.png PICTURE_RESOLUTION=1.0 \
	  PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" $(VIEW) flow/picture.tcl > $(ENGINE)/final_picture.log 2>&1
	@echo "pictures in $(LANE)/final.png and $(ENGINE)/final.png"

# Both levels from the RTL to GDS and their views, then sign-off of the lane and of the engine, one at a time.
# The engine is made by a second call, so that its synthesis finds the lane's timing view.
layouts:
	@$(MAKE) --no-print-directory pwt_lane.gds pwt_lane.views
	@$(MAKE) --no-print-directory pwt_engine.gds pwt_engine.views

# Every level, revision and grade from the RTL, then the sign-off of all nine configurations, then the
# project's own checks on each revision's and grade's sign-off data (final netlists and parasitics).
# SIGNOFF_FLAGS passes options to every configuration's run, such as --release for a release or --record.
# SIGNOFF_PARALLEL runs that many configurations side by side once every layout is built, each at
# SIGNOFF_THREADS threads; the layouts keep THREADS, so they are the same as at any other SIGNOFF_PARALLEL.
# An engine's sign-off takes 10 GB or more at its peaks, and three of them side by side ran a machine
# of 47 GB out of memory: there, SIGNOFF_PARALLEL=2 SIGNOFF_THREADS=7 at most. The sign-off of an
# engine reads that of its lane (its levels check), so here each engine waits for its lane's run.
# Every configuration runs even where another failed (-k); the target then fails before the checks.
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 1
SIGNOFF_THREADS ?= $(THREADS)
ECO_SIGNOFF := pwt_lane_eco1 pwt_lane_eco3 pwt_engine_eco1 pwt_engine_eco2 pwt_engine_eco3 pwt_engine_eco4
GRADE_SIGNOFF := pwt_lane_1g2 pwt_engine_1g2
SIGNOFF_ALL := pwt_lane pwt_lane_eco1 pwt_lane_eco3 pwt_engine pwt_engine_eco1 pwt_engine_eco2 pwt_engine_eco3 pwt_engine_eco4 \
  $(GRADE_SIGNOFF)
SIGNOFF_PARALLEL_FLAGS = --no-print-directory -k -j $(SIGNOFF_PARALLEL) --output-sync=target SIGNOFF_ORDERED=1
signoff-run-%:
	signoff run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
ifeq ($(SIGNOFF_ORDERED),1)
signoff-run-pwt_engine: signoff-run-pwt_lane
signoff-run-pwt_engine_eco1 signoff-run-pwt_engine_eco2: signoff-run-pwt_lane_eco1
signoff-run-pwt_engine_eco3 signoff-run-pwt_engine_eco4: signoff-run-pwt_lane_eco3
signoff-run-pwt_engine_1g2: signoff-run-pwt_lane_1g2
endif
signoff: layouts
	@$(MAKE) --no-print-directory eco-revisions
	@$(MAKE) --no-print-directory layouts-1g2
	@$(MAKE) $(SIGNOFF_PARALLEL_FLAGS) $(addprefix signoff-run-,$(SIGNOFF_ALL))
	@$(MAKE) --no-print-directory -k checks check-ir-bad check-annotation-bad checks-eco1 checks-eco2 checks-eco3 checks-eco4 checks-1g2

# The 1.2 GHz grade alone: its layouts, its two sign-offs, the lane's first, and its checks
.PHONY: signoff-1g2
signoff-1g2: layouts-1g2
	@$(MAKE) $(SIGNOFF_PARALLEL_FLAGS) $(addprefix signoff-run-,$(GRADE_SIGNOFF))
	@$(MAKE) --no-print-directory checks-1g2

# ---------------------------------------------------------------- the 1.2 GHz grade

# Every target of a level, for the grade: make pwt_engine_1g2.gds, make pwt_lane_1g2.views
.PHONY: layouts-1g2 handoff-1g2
pwt_lane_1g2.%:
	@$(MAKE) --no-print-directory GRADE=1g2 pwt_lane.$*
pwt_engine_1g2.%:
	@$(MAKE) --no-print-directory GRADE=1g2 pwt_engine.$*
layouts-1g2:
	@$(MAKE) --no-print-directory GRADE=1g2 layouts
	@$(MAKE) --no-print-directory GRADE=1g2 eco-1g2
handoff-1g2:
	@$(MAKE) --no-print-directory GRADE=1g2 handoff

# The engine's shared sign-off settings with the grade's functional constraints
signoff/pwt_engine_1g2.common.toml: signoff/pwt_engine.common.toml
	@{ echo "# Generated from pwt_engine.common.toml by make $@: the same settings with the 1.2 GHz grade's constraints"; \
	  sed 's#constraints/pwt_engine.func.sdc#constraints/pwt_engine_1g2.func.sdc#' $<; } > $@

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
	@python3 scripts/check_floorplan.py --level pwt_lane --def $(LANE)/place.def $(call level_settings,pwt_lane)
	@python3 scripts/check_floorplan.py --level pwt_engine --def $(ENGINE)/place.def $(call level_settings,pwt_engine)

# The check must fail on a floorplan with known faults, each of which it has to name
check-floorplan-bad:
	@mkdir -p build
	@! python3 scripts/check_floorplan.py --level pwt_lane --def tests/cases/lane_floorplan_bad.def \
	  --settings flow/settings/pwt_lane.mk > build/check_floorplan_bad.txt
	@for fault in "do not face each other" "not on the south edge" "not reserved across the lane" "crosses the reserved tracks" "keep-out"; do \
	  grep -q "$$fault" build/check_floorplan_bad.txt || { echo "check_floorplan missed: $$fault"; exit 1; }; done
	@echo "check_floorplan finds every fault of tests/cases/lane_floorplan_bad.def"

# The floorplan check must miss no spare and no revision-ID tie, and the spare comparison of the
# revisions no spare: both run on a copy of a placed lane with one of each taken out
SPARES_BAD_DEF ?= $(LANE)/place.def
SPARES_BAD := build/checks/spares_bad
check-spares-bad: $(SPARES_BAD_DEF)
	@mkdir -p $(SPARES_BAD)
	@python3 tests/cases/remove_components.py $(SPARES_BAD_DEF) $(SPARES_BAD)/lane.def spare_03_nand2x1_1 '*u_revision*'
	@! python3 scripts/check_floorplan.py --level pwt_lane --def $(SPARES_BAD)/lane.def --settings flow/settings/pwt_lane.mk \
	  > $(SPARES_BAD)/floorplan.txt
	@for fault in "island spare_03 holds 15 cells" "15 revision-ID ties, not 16"; do \
	  grep -q "$$fault" $(SPARES_BAD)/floorplan.txt || { echo "check_floorplan missed: $$fault"; exit 1; }; done
	@! python3 scripts/check_spares.py --base $(SPARES_BAD_DEF) --revision $(SPARES_BAD)/lane.def > $(SPARES_BAD)/spares.txt
	@grep -q "FAIL spare_03_nand2x1_1 (NAND2x1_ASAP7_75t_L) is missing" $(SPARES_BAD)/spares.txt \
	  || { echo "check_spares missed the removed spare"; exit 1; }
	@echo "check-spares-bad: both checks find the removed spare, and the floorplan check the removed revision tie"

# ---------------------------------------------------------------- bench, model and sign-off

include checks.mk


# ---------------------------------------------------------------- late changes

include eco.mk

# ---------------------------------------------------------------- timing views from the sign-off's extraction

include signoff_views.mk
