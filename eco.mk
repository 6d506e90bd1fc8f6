# Late changes, included by the Makefile
#
# Each late change is a patch under eco/ on the frozen RTL and bench. Its revision copies rtl/, tb/
# and model/, applies the patches, writes the revision's bench cases with the model, synthesizes the
# changed level, gives that netlist the routed level's scan chains and takes it into the frozen routed
# database. The routed repair, the fill, the GDS and the views follow as in the base flow. Revision
# eco1 changes the lane; eco2 adds the engine's change to it, and eco3 the change of both levels'
# versions and the lane's refusal flag. As in the base flow, each stage runs again only when its
# stamp, the content of its inputs, changes.

.PHONY: eco1 eco2 eco-revisions signoff-eco checks-eco1 checks-eco2 eco3-source eco3-bench-on-eco2 eco3-mutants

ECO := build/eco
.PRECIOUS: $(ECO)/%/source.stamp $(ECO)/%/source/done $(ECO)/%/design.stamp
ECO_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv rtl/*/*.v tb/*.sv model/*.py)
eco1_PATCHES := eco/eco1_rounding.patch
eco2_PATCHES := eco/eco1_rounding.patch eco/eco2_credit_reserve.patch
eco3_PATCHES := eco/eco1_rounding.patch eco/eco2_credit_reserve.patch eco/eco3_table_refusal.patch
eco4_PATCHES := $(eco3_PATCHES) eco/eco4_lone_beat.patch
eco1_NEW_FILES := rtl/common/pwt_narrow_round.sv
eco2_NEW_FILES := $(eco1_NEW_FILES)
eco3_NEW_FILES := $(eco1_NEW_FILES)
eco4_NEW_FILES := $(eco1_NEW_FILES)
eco1_PLUSARGS := +lane_version=2
eco2_PLUSARGS := +credit_reserve=1 +lane_version=2 +engine_version=2
eco3_PLUSARGS := +credit_reserve=1 +lane_version=3 +engine_version=3
eco4_PLUSARGS := +credit_reserve=1 +lane_version=3 +engine_version=4
# Runs that a revision adds to the bench
# The sign-off takes at most twelve bench runs, so eco4 adds one
eco4_RUNS := "+test=ring_lone +ring_ns=1 +seed=14"

eco1: $(ECO)/eco1/pwt_lane/final.gds $(ECO)/eco1/pwt_lane/views/pwt_lane.lef $(ECO)/eco1/pwt_engine/final.gds \
  $(ECO)/eco1/pwt_lane.json $(ECO)/eco1/pwt_engine.json
eco2: eco1 $(ECO)/eco2/pwt_engine/final.gds $(ECO)/eco2/pwt_engine.json
eco-revisions: eco1 eco2 eco3 eco4

# Revision eco3 so far: its sources, cases and design descriptions
eco3-source: $(ECO)/eco3/pwt_lane.json $(ECO)/eco3/pwt_engine.json

# Sources of a revision, with its cases. Every revision of the 1.1 GHz grade carries late change 1, so
# its cases narrow with rounding; the 1.2 GHz grade's revision (eco1g2.mk) keeps the base's truncation.
eco_rounding = $(if $(filter eco%,$(1)),--rounding)
$(ECO)/%/source.stamp: FORCE
	@mkdir -p $(ECO)/$*
	@$(STAMP) $@ $(ECO_SOURCES) $($*_PATCHES)
$(ECO)/%/source/done: $(ECO)/%/source.stamp
	@echo "sources of revision $*"
	@rm -rf $(ECO)/$*/source
	@mkdir -p $(ECO)/$*/source
	@cp -r rtl tb model $(ECO)/$*/source/
	@for patch in $($*_PATCHES); do patch -p1 -s -d $(ECO)/$*/source < $$patch || exit 1; done
	@python3 $(ECO)/$*/source/model/gen_cases.py $(call eco_rounding,$*) --out $(ECO)/$*/source/tests/cases > $(ECO)/$*/cases.log
	@touch $@

$(ECO)/%/design.stamp: $(ECO)/%/source/done FORCE
	@$(STAMP) $@ $(ECO)/$*/source/done designs/pwt_lane.json designs/pwt_engine.json flow/eco_design.py \
	  --text "$($*_PLUSARGS) $($*_NEW_FILES)$(if $($*_RUNS), $(subst ",,$($*_RUNS)))"
$(ECO)/%/pwt_lane.json: $(ECO)/%/design.stamp
	@python3 flow/eco_design.py designs/pwt_lane.json $(ECO)/$*/source --plusargs "$($*_PLUSARGS)" --add "$($*_NEW_FILES)" \
	  --out $@
$(ECO)/%/pwt_engine.json: $(ECO)/%/design.stamp
	@python3 flow/eco_design.py designs/pwt_engine.json $(ECO)/$*/source --plusargs "$($*_PLUSARGS)" --add "$($*_NEW_FILES)" \
	  $(if $($*_RUNS),--runs $($*_RUNS)) --out $@

# Synthesis of a changed level, as in the base flow
eco_files = $(addprefix $(ECO)/$(1)/source/,$(2))
$(ECO)/eco1/pwt_lane/synth.stamp: $(ECO)/eco1/source/done FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(call eco_files,eco1,$(LANE_FILES) $(eco1_NEW_FILES)) $(LANE_SDC) constraints/ocv.sdc tools/synth.tcl \
	  --text "$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(SYNTH_DONT_USE)"
$(ECO)/eco1/pwt_lane/synth.v: $(ECO)/eco1/pwt_lane/synth.stamp
	@echo "synthesis of pwt_lane, revision eco1"
	@mkdir -p $(dir $@)
	@SYNTH_TOP=pwt_lane SYNTH_OUT=$(dir $@) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(call eco_files,eco1,$(LANE_FILES) $(eco1_NEW_FILES))" \
	  SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" SYNTH_BLACKBOXES="$(MEMORIES)" \
	  $(SYNTH) > $(dir $@)synth.log 2>&1
$(ECO)/eco2/pwt_engine/synth.stamp: $(ECO)/eco2/source/done $(LANE_VIEWS)/pwt_lane_slow.lib FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(call eco_files,eco2,$(ENGINE_FILES) $(eco2_NEW_FILES)) $(ENGINE_SDC) constraints/ocv.sdc tools/synth.tcl \
	  $(LANE_VIEWS)/pwt_lane_slow.lib --text "$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(SYNTH_DONT_USE)"
$(ECO)/eco2/pwt_engine/synth.v: $(ECO)/eco2/pwt_engine/synth.stamp
	@echo "synthesis of pwt_engine, revision eco2"
	@mkdir -p $(dir $@)
	@SYNTH_TOP=pwt_engine SYNTH_OUT=$(dir $@) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(call eco_files,eco2,$(ENGINE_FILES) $(eco2_NEW_FILES))" \
	  SYNTH_SDC=$(ENGINE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(LANE_VIEW_SLOW)" SYNTH_BLACKBOXES="$(MEMORIES) pwt_lane" \
	  $(SYNTH) > $(dir $@)synth.log 2>&1

# A changed level in its frozen routed database: $(1) the level, $(2) the revision's folder of it,
# $(3) the base build folder, $(4) the prefix of its settings, $(5) the macro LEF files, $(6) slow and
# $(7) fast Liberty files, $(8) the GDS libraries
define eco_level
$(2)/scan.stamp: $(2)/synth.v $(3)/final.v FORCE
	@$$(STAMP) $$@ $(2)/synth.v $(3)/final.v flow/eco_scan.py flow/netlist.py $(5)
$(2)/scan.v: $(2)/scan.stamp
	@python3 flow/eco_scan.py --new $(2)/synth.v --routed $(3)/final.v --lefs "$$(CELL_LEFS) $(5)" --out $$@ \
	  > $(2)/scan.log

$(2)/update.stamp: $(2)/scan.v $(3)/final.def FORCE
	@$$(STAMP) $$@ $(2)/scan.v $(3)/final.def flow/eco_update.tcl flow/read_design.tcl tools/eco_hooks.tcl $$($(4)_SDC) \
	  constraints/ocv.sdc $(5) $(6) $(7) --text "$$(LAYOUT_DONT_USE) $$($(4)_SIGNAL_LAYERS) $$($(4)_CLOCK_LAYERS)"
$(2)/update.def: $(2)/update.stamp
	@echo "netlist of $(1) into its routed database"
	@CELL_LEFS="$$(CELL_LEFS)" MACRO_LEFS="$(5)" SLOW_LIBS="$(6)" FAST_LIBS="$(7)" BASE_ODB=$(3)/final.odb \
	  ECO_NETLIST=$(2)/scan.v SDC=$$($(4)_SDC) DONT_USE="$$(LAYOUT_DONT_USE)" \
	  SIGNAL_LAYERS=$$($(4)_SIGNAL_LAYERS) CLOCK_LAYERS=$$($(4)_CLOCK_LAYERS) \
	  RESULT_ODB=$(2)/update.odb RESULT_DEF=$$@ REPORTS=$(2) ECO_HOOKS=tools/eco_hooks.tcl \
	  $$(PNR) flow/eco_update.tcl > $(2)/update.log 2>&1

$(2)/eco.stamp: $(2)/update.def FORCE
	@$$(STAMP) $$@ $(2)/update.def flow/eco.tcl flow/read_design.tcl tools/layout_hooks.tcl $$($(4)_SDC) $$($(4)_SHIFT_SDC) \
	  constraints/ocv.sdc --text "$$($(4)_HOLD_SETTINGS) $$(LAYOUT_DONT_USE) $$($(4)_SIGNAL_LAYERS) $$($(4)_CLOCK_LAYERS)"
$(2)/eco.def: $(2)/eco.stamp
	@echo "repair of the changed $(1)"
	@CELL_LEFS="$$(CELL_LEFS)" MACRO_LEFS="$(5)" SLOW_LIBS="$(6)" FAST_LIBS="$(7)" ROUTE_ODB=$(2)/update.odb \
	  DONT_USE="$$(LAYOUT_DONT_USE)" MODE_SDCS="$$($(4)_SHIFT_SDC) $$($(4)_SDC)" \
	  SIGNAL_LAYERS=$$($(4)_SIGNAL_LAYERS) CLOCK_LAYERS=$$($(4)_CLOCK_LAYERS) HOLD_MARGIN=$$($(4)_HOLD_MARGIN) \
	  RESULT_ODB=$(2)/eco.odb RESULT_DEF=$$@ REPORTS=$(2) \
	  $$(PNR) flow/eco.tcl > $(2)/eco.log 2>&1

$(2)/final.stamp: $(2)/eco.def FORCE
	@$$(STAMP) $$@ $(2)/eco.def flow/finish.tcl flow/read_design.tcl $$($(4)_SDC) $$($(4)_SHIFT_SDC) constraints/ocv.sdc \
	  --text "$$(FILL_CELLS)"
$(2)/final.def: $(2)/final.stamp
	@echo "fill and final views of the changed $(1)"
	@CELL_LEFS="$$(CELL_LEFS)" MACRO_LEFS="$(5)" SLOW_LIBS="$(6)" FAST_LIBS="$(7)" ROUTE_ODB=$(2)/eco.odb \
	  FILL_CELLS="$$(FILL_CELLS)" MODE_SDCS="$$($(4)_SHIFT_SDC) $$($(4)_SDC)" \
	  RESULT_ODB=$(2)/final.odb RESULT_DEF=$$@ RESULT_NETLIST=$(2)/final.v RESULT_SPEF=$(2)/final.spef REPORTS=$(2) \
	  $$(PNR) flow/finish.tcl > $(2)/final.log 2>&1

$(2)/gds.stamp: $(2)/final.def FORCE
	@$$(STAMP) $$@ $(2)/final.def flow/gds_merge.py $(8)
$(2)/final.gds: $(2)/gds.stamp
	@echo "GDS of the changed $(1)"
	@$$(GDS_MERGE) -rd def=$(2)/final.def -rd gds=$$@ -rd lefs="$$(TECH_LEF) $$(CELL_LEFS) $(5)" \
	  -rd libraries="$(8)" -rd empty="$$(EMPTY_CELLS)" > $(2)/gds.log 2>&1
endef

ECO1_LANE := $(ECO)/eco1/pwt_lane
ECO1_LANE_VIEWS := $(ECO1_LANE)/views
$(eval $(call eco_level,pwt_lane,$(ECO1_LANE),$(LANE),LANE,$(MEMORY_LEFS),$(SLOW_CELL_LIBS) $(MEMORY_LIBS),$(LANE_FAST_LIBS),$(LANE_GDS_LIBRARIES)))

ECO2_ENGINE := $(ECO)/eco2/pwt_engine
$(eval $(call eco_level,pwt_engine,$(ECO2_ENGINE),$(ENGINE),ENGINE,$(MEMORY_LEFS) $(ECO1_LANE_VIEWS)/pwt_lane.lef,$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(ECO1_LANE_VIEWS)/pwt_lane_slow.lib,$(FAST_CELL_LIBS) $(MEMORY_LIBS) $(ECO1_LANE_VIEWS)/pwt_lane_fast.lib,$(CELL_GDS) $(ECO1_LANE)/final.gds))
$(ECO2_ENGINE)/update.stamp: $(ECO1_LANE_VIEWS)/pwt_lane.lef

# Views of the changed lane, as the base lane's
$(ECO1_LANE_VIEWS)/views.stamp: $(ECO1_LANE)/final.def FORCE
	@mkdir -p $(ECO1_LANE_VIEWS)
	@$(STAMP) $@ $(ECO1_LANE)/final.def $(ECO1_LANE)/final.spef flow/lane_abstract.py flow/pin_order.py flow/views.tcl \
	  flow/write_sdc.tcl flow/read_design.tcl $(LANE_SDC) $(LANE_SHIFT_SDC) constraints/ocv.sdc
$(ECO1_LANE_VIEWS)/pwt_lane.lef: $(ECO1_LANE_VIEWS)/views.stamp
	@python3 flow/lane_abstract.py $(ECO1_LANE)/final.def $@
	@python3 flow/pin_order.py $(ECO1_LANE)/final.def $(ECO1_LANE_VIEWS)/pwt_lane.pins
	@for corner in slow typical fast; do \
	  echo "timing view of pwt_lane, revision eco1, $$corner corner"; \
	  case $$corner in slow) libs="$(SLOW_CELL_LIBS)";; fast) libs="$(FAST_CELL_LIBS)";; *) libs="$(TYPICAL_CELL_LIBS)";; esac; \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS)" SLOW_LIBS="$$libs $(MEMORY_LIBS)" \
	    LANE_VIEW=1 SDC=$(LANE_SDC) VIEW_ODB=$(ECO1_LANE)/final.odb VIEW_SPEF=$(ECO1_LANE)/final.spef VIEW_CELL=pwt_lane \
	    VIEW_CORNER=$$corner VIEW_LIB=$(ECO1_LANE_VIEWS)/pwt_lane_$$corner.lib \
	    $(PNR) flow/views.tcl > $(ECO1_LANE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	@for sdc in $(LANE_SDC) $(LANE_SHIFT_SDC); do \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS)" SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" SDC=$$sdc \
	    VIEW_ODB=$(ECO1_LANE)/final.odb VIEW_SPEF=$(ECO1_LANE)/final.spef VIEW_SDC=$(ECO1_LANE_VIEWS)/$$(basename $$sdc) \
	    $(PNR) flow/write_sdc.tcl > $(ECO1_LANE_VIEWS)/$$(basename $$sdc).log 2>&1 || exit 1; \
	done
$(ECO1_LANE_VIEWS)/pwt_lane_slow.lib $(ECO1_LANE_VIEWS)/pwt_lane_typical.lib $(ECO1_LANE_VIEWS)/pwt_lane_fast.lib: \
  $(ECO1_LANE_VIEWS)/pwt_lane.lef ;

# The engine of revision eco1 is the frozen engine around the changed lanes: only its GDS is merged anew
$(ECO)/eco1/pwt_engine/gds.stamp: $(ENGINE)/final.def $(ECO1_LANE)/final.gds $(ECO1_LANE_VIEWS)/pwt_lane.lef FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(ENGINE)/final.def $(ECO1_LANE)/final.gds $(ECO1_LANE_VIEWS)/pwt_lane.lef flow/gds_merge.py
$(ECO)/eco1/pwt_engine/final.gds: $(ECO)/eco1/pwt_engine/gds.stamp
	@echo "GDS of pwt_engine, revision eco1"
	@$(GDS_MERGE) -rd def=$(ENGINE)/final.def -rd gds=$@ -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(ECO1_LANE_VIEWS)/pwt_lane.lef" \
	  -rd libraries="$(CELL_GDS) $(ECO1_LANE)/final.gds" -rd empty="$(EMPTY_CELLS)" > $(dir $@)gds.log 2>&1

# Sign-off of the revisions alone (SIGNOFF_PARALLEL and SIGNOFF_THREADS as for make signoff), then their checks
signoff-eco: eco-revisions
	@$(MAKE) $(SIGNOFF_PARALLEL_FLAGS) $(addprefix signoff-run-,$(ECO_SIGNOFF))
	@$(MAKE) --no-print-directory -k checks-eco1 checks-eco2 checks-eco3 checks-eco4

# The project's own checks on each revision's sign-off data; eco1 keeps the base engine
checks-eco1:
	@$(MAKE) --no-print-directory checks CHECKS=build/checks-eco1 CHECK_LANE_RUN=build/signoff/pwt_lane_eco1 \
	  CHECK_ENGINE_RUN=build/signoff/pwt_engine_eco1 CHECK_ENGINE_LEF=$(ECO1_ENGINE_VIEWS)/pwt_engine.lef
	@python3 scripts/check_spares.py --base $(LANE)/final.def --revision $(ECO1_LANE)/final.def
checks-eco2:
	@$(MAKE) --no-print-directory checks CHECKS=build/checks-eco2 CHECK_LANE_RUN=build/signoff/pwt_lane_eco1 \
	  CHECK_ENGINE_RUN=build/signoff/pwt_engine_eco2 IR_ODB=$(ECO2_ENGINE)/final.odb IR_ENGINE_DEF=$(ECO2_ENGINE)/final.def \
	  CHECK_ENGINE_LEF=$(ECO2_ENGINE_VIEWS)/pwt_engine.lef
	@python3 scripts/check_spares.py --base $(ENGINE)/final.def --revision $(ECO2_ENGINE)/final.def

# Views of the changed engine, as the base engine's
ECO2_ENGINE_VIEWS := $(ECO2_ENGINE)/views
$(ECO2_ENGINE_VIEWS)/views.stamp: $(ECO2_ENGINE)/final.def $(ECO1_LANE_VIEWS)/pwt_lane.lef FORCE
	@mkdir -p $(ECO2_ENGINE_VIEWS)
	@$(STAMP) $@ $(ECO2_ENGINE)/final.def $(ECO2_ENGINE)/final.spef $(ECO1_LANE_VIEWS)/pwt_lane_slow.lib \
	  $(ECO1_LANE_VIEWS)/pwt_lane_typical.lib $(ECO1_LANE_VIEWS)/pwt_lane_fast.lib flow/views.tcl flow/write_sdc.tcl \
	  flow/read_design.tcl flow/engine_abstract.py $(ENGINE)/floorplan_plan.json $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) constraints/ocv.sdc
$(ECO2_ENGINE_VIEWS)/pwt_engine.lef: $(ECO2_ENGINE_VIEWS)/views.stamp
	@for corner in slow typical fast; do \
	  echo "timing view of pwt_engine, revision eco2, $$corner corner"; \
	  case $$corner in slow) libs="$(SLOW_CELL_LIBS)";; fast) libs="$(FAST_CELL_LIBS)";; *) libs="$(TYPICAL_CELL_LIBS)";; esac; \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS) $(ECO1_LANE_VIEWS)/pwt_lane.lef" \
	    SLOW_LIBS="$$libs $(MEMORY_LIBS) $(ECO1_LANE_VIEWS)/pwt_lane_$$corner.lib" \
	    ENGINE_VIEW=1 SDC=$(ENGINE_SDC) VIEW_ODB=$(ECO2_ENGINE)/final.odb VIEW_SPEF=$(ECO2_ENGINE)/final.spef VIEW_CELL=pwt_engine \
	    VIEW_CORNER=$$corner VIEW_LIB=$(ECO2_ENGINE_VIEWS)/pwt_engine_$$corner.lib VIEW_LEF=$$([ $$corner = slow ] && echo $@) \
	    $(PNR) flow/views.tcl > $(ECO2_ENGINE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	@python3 flow/engine_abstract.py $@ --plan $(ENGINE)/floorplan_plan.json
	@for sdc in $(ENGINE_SDC) $(ENGINE_SHIFT_SDC); do \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS) $(ECO1_LANE_VIEWS)/pwt_lane.lef" \
	    SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(ECO1_LANE_VIEWS)/pwt_lane_slow.lib" SDC=$$sdc \
	    VIEW_ODB=$(ECO2_ENGINE)/final.odb VIEW_SPEF=$(ECO2_ENGINE)/final.spef \
	    VIEW_SDC=$(ECO2_ENGINE_VIEWS)/$$(basename $$sdc) $(PNR) flow/write_sdc.tcl > $(ECO2_ENGINE_VIEWS)/$$(basename $$sdc).log 2>&1 || exit 1; \
	done

# Views of the engine of revision eco1: the base engine's layout and parasitics, timed with the eco1 lanes
ECO1_ENGINE := $(ECO)/eco1/pwt_engine
ECO1_ENGINE_VIEWS := $(ECO1_ENGINE)/views
$(ECO1_ENGINE_VIEWS)/views.stamp: $(ENGINE)/final.def $(ECO1_LANE_VIEWS)/pwt_lane.lef FORCE
	@mkdir -p $(ECO1_ENGINE_VIEWS)
	@$(STAMP) $@ $(ENGINE)/final.def $(ENGINE)/final.spef $(ECO1_LANE_VIEWS)/pwt_lane.lef $(ECO1_LANE_VIEWS)/pwt_lane_slow.lib \
	  $(ECO1_LANE_VIEWS)/pwt_lane_typical.lib $(ECO1_LANE_VIEWS)/pwt_lane_fast.lib flow/views.tcl flow/write_sdc.tcl \
	  flow/read_design.tcl flow/engine_abstract.py $(ENGINE)/floorplan_plan.json $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) constraints/ocv.sdc
$(ECO1_ENGINE_VIEWS)/pwt_engine.lef: $(ECO1_ENGINE_VIEWS)/views.stamp
	@for corner in slow typical fast; do \
	  echo "timing view of pwt_engine, revision eco1, $$corner corner"; \
	  case $$corner in slow) libs="$(SLOW_CELL_LIBS)";; fast) libs="$(FAST_CELL_LIBS)";; *) libs="$(TYPICAL_CELL_LIBS)";; esac; \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS) $(ECO1_LANE_VIEWS)/pwt_lane.lef" \
	    SLOW_LIBS="$$libs $(MEMORY_LIBS) $(ECO1_LANE_VIEWS)/pwt_lane_$$corner.lib" \
	    ENGINE_VIEW=1 SDC=$(ENGINE_SDC) VIEW_ODB=$(ENGINE)/final.odb VIEW_SPEF=$(ENGINE)/final.spef VIEW_CELL=pwt_engine \
	    VIEW_CORNER=$$corner VIEW_LIB=$(ECO1_ENGINE_VIEWS)/pwt_engine_$$corner.lib VIEW_LEF=$$([ $$corner = slow ] && echo $@) \
	    $(PNR) flow/views.tcl > $(ECO1_ENGINE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	@python3 flow/engine_abstract.py $@ --plan $(ENGINE)/floorplan_plan.json
	@for sdc in $(ENGINE_SDC) $(ENGINE_SHIFT_SDC); do \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS) $(ECO1_LANE_VIEWS)/pwt_lane.lef" \
	    SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(ECO1_LANE_VIEWS)/pwt_lane_slow.lib" SDC=$$sdc \
	    VIEW_ODB=$(ENGINE)/final.odb VIEW_SPEF=$(ENGINE)/final.spef \
	    VIEW_SDC=$(ECO1_ENGINE_VIEWS)/$$(basename $$sdc) $(PNR) flow/write_sdc.tcl > $(ECO1_ENGINE_VIEWS)/$$(basename $$sdc).log 2>&1 || exit 1; \
	done

$(eval $(call engine_pins,$(ENGINE)/final.def,$(ECO1_ENGINE_VIEWS)))
$(eval $(call engine_pins,$(ECO2_ENGINE)/final.def,$(ECO2_ENGINE_VIEWS)))

# Hand-off views of the revisions, each level from its own sign-off run. Revision eco2 keeps the lane of
# eco1, and the engine of eco1 is the base engine's layout and netlist around the eco1 lanes.
HANDOFF_LANE_ECO1_SIGNOFF ?= $(SIGNOFF_RUNS)/pwt_lane_eco1
HANDOFF_ENGINE_ECO1_SIGNOFF ?= $(SIGNOFF_RUNS)/pwt_engine_eco1
HANDOFF_ENGINE_ECO2_SIGNOFF ?= $(SIGNOFF_RUNS)/pwt_engine_eco2
HANDOFF_LANE_ECO3_SIGNOFF ?= $(SIGNOFF_RUNS)/pwt_lane_eco3
HANDOFF_ENGINE_ECO3_SIGNOFF ?= $(SIGNOFF_RUNS)/pwt_engine_eco3

.PHONY: eco-handoff
eco-handoff: eco-revisions $(ECO1_ENGINE_VIEWS)/pwt_engine.lef $(ECO1_ENGINE_VIEWS)/pwt_engine.pins \
  $(ECO2_ENGINE_VIEWS)/pwt_engine.lef $(ECO2_ENGINE_VIEWS)/pwt_engine.pins
	@$(HANDOFF_LEVEL) --revision eco1 --level pwt_lane --gds $(ECO1_LANE)/final.gds --netlist $(ECO1_LANE)/final.v \
	  --layout $(ECO1_LANE) --views $(ECO1_LANE_VIEWS) --signoff $(HANDOFF_LANE_ECO1_SIGNOFF) --libs $(SIGNOFF_VIEWS)/pwt_lane_eco1
	@$(HANDOFF_LEVEL) --revision eco1 --level pwt_engine --gds $(ECO1_ENGINE)/final.gds --netlist $(ENGINE)/final.v \
	  --layout $(ENGINE) --views $(ECO1_ENGINE_VIEWS) --signoff $(HANDOFF_ENGINE_ECO1_SIGNOFF) --libs $(SIGNOFF_VIEWS)/pwt_engine_eco1 \
	  --note "the base engine's layout and netlist; GDS merged with the eco1 lanes, Liberty timed with them"
	@$(HANDOFF_LEVEL) --revision eco2 --level pwt_lane --gds $(ECO1_LANE)/final.gds --netlist $(ECO1_LANE)/final.v \
	  --layout $(ECO1_LANE) --views $(ECO1_LANE_VIEWS) --signoff $(HANDOFF_LANE_ECO1_SIGNOFF) --libs $(SIGNOFF_VIEWS)/pwt_lane_eco1 \
	  --note "the lane of revision eco1, unchanged in eco2"
	@$(HANDOFF_LEVEL) --revision eco2 --level pwt_engine --gds $(ECO2_ENGINE)/final.gds --netlist $(ECO2_ENGINE)/final.v \
	  --layout $(ECO2_ENGINE) --views $(ECO2_ENGINE_VIEWS) --signoff $(HANDOFF_ENGINE_ECO2_SIGNOFF) --libs $(SIGNOFF_VIEWS)/pwt_engine_eco2
	@$(HANDOFF_LEVEL) --revision eco3 --level pwt_lane --gds $(ECO3_LANE)/final.gds --netlist $(ECO3_LANE)/final.v \
	  --layout $(ECO3_LANE) --views $(ECO3_LANE_VIEWS) --signoff $(HANDOFF_LANE_ECO3_SIGNOFF) --libs $(SIGNOFF_VIEWS)/pwt_lane_eco3 \
	  --note "the lane of revision eco1 changed in metal and via layers only"
	@$(HANDOFF_LEVEL) --revision eco3 --level pwt_engine --gds $(ECO3_ENGINE)/final.gds --netlist $(ECO3_ENGINE)/final.v \
	  --layout $(ECO3_ENGINE) --views $(ECO3_ENGINE_VIEWS) --signoff $(HANDOFF_ENGINE_ECO3_SIGNOFF) --libs $(SIGNOFF_VIEWS)/pwt_engine_eco3 \
	  --note "the engine of revision eco2 changed in metal and via layers only"

# Each revision's checks read its engine's abstract
checks-eco1: $(ECO1_ENGINE_VIEWS)/pwt_engine.lef
checks-eco2: $(ECO2_ENGINE_VIEWS)/pwt_engine.lef

# The bench of eco3 must fail on the RTL of eco2: the versions of every lane and the engine in the
# workload run, STATUS bit 4 of every lane in regs. The failure limit is raised so that all lanes show.
eco3_on_eco2_failures := "ENGINE_INFO 00001602, status 0, expected version 3" \
  $(foreach lane,0 1 2 3 4 5,"LANE_INFO of lane $(lane) is 0000021$(lane), status 0, expected version 3" \
  "read 00$(lane)00003 got 00000200, expected 00000210")
eco3-bench-on-eco2: $(ECO)/eco2/pwt_engine.json $(ECO)/eco3/pwt_engine.json
	@$(bench_runs) $(ECO)/eco3/pwt_engine.json --rtl $(ECO)/eco2/pwt_engine.json --runs +test=workload +test=regs \
	  --plusargs +max_failures=500 --out $(ECO)/eco3/bench_on_eco2 --expect $(eco3_on_eco2_failures)
	@echo "eco3-bench-on-eco2: the bench of eco3 fails on the RTL of eco2"

# Each mutant of the eco3 change must fail a run of the eco3 bench; regs and workload go first
ECO3_MUTANTS := $(sort $(wildcard tests/eco3_mutants/*.patch))
eco3-mutants: $(ECO)/eco3/pwt_engine.json
	@$(bench_runs) $(ECO)/eco3/pwt_engine.json --source $(ECO)/eco3/source --mutants $(ECO3_MUTANTS) \
	  --runs +test=regs +test=workload +test= --out $(ECO)/eco3/mutants

# Revisions eco3 and eco4, made in metal and via layers only
include eco3.mk
include eco4.mk

# Late change 4 on the 1.2 GHz grade, in metal and via layers only
include eco1g2.mk
