# Late change 4, in metal and via layers only, included by eco.mk
#
# Revision eco4 starts from the routed levels of eco3. The lane is that of eco3, unchanged. In the
# engine the ring node drops a lone beat for this node, and the engine's version reads 4; the change
# is mapped onto spare gates and revision-ID ties (flow/eco4_map.py) and routed as eco3 was.

.PHONY: eco4 checks-eco4 eco4-bench-on-eco3 eco4-mutants

ECO4_ENGINE := $(ECO)/eco4/pwt_engine
ECO4_ENGINE_VIEWS := $(ECO4_ENGINE)/views
ECO4_VERSION := 4

eco4: $(ECO4_ENGINE)/final.gds $(ECO4_ENGINE)/synth.v $(ECO4_ENGINE)/compare.txt $(ECO4_ENGINE)/layers.txt \
  $(ECO4_ENGINE)/changed_timing.txt $(ECO4_ENGINE)/diff.png $(ECO4_ENGINE_VIEWS)/pwt_engine.lef $(ECO4_ENGINE_VIEWS)/pwt_engine.pins \
  $(ECO)/eco4/pwt_lane.json $(ECO)/eco4/pwt_engine.json

# Synthesis of the patched engine, the reference of the equivalence check
$(ECO4_ENGINE)/synth.stamp: $(ECO)/eco4/source/done $(LANE_VIEWS)/pwt_lane_slow.lib FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(call eco_files,eco4,$(ENGINE_FILES) $(eco4_NEW_FILES)) $(ENGINE_SDC) constraints/ocv.sdc tools/synth.tcl \
	  $(LANE_VIEWS)/pwt_lane_slow.lib --text "$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(SYNTH_DONT_USE)"
$(ECO4_ENGINE)/synth.v: $(ECO4_ENGINE)/synth.stamp
	@echo "synthesis of pwt_engine, revision eco4"
	@SYNTH_TOP=pwt_engine SYNTH_OUT=$(dir $@) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(call eco_files,eco4,$(ENGINE_FILES) $(eco4_NEW_FILES))" \
	  SYNTH_SDC=$(ENGINE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(LANE_VIEW_SLOW)" SYNTH_BLACKBOXES="$(MEMORIES) pwt_lane" \
	  $(SYNTH) > $(dir $@)synth.log 2>&1

$(eval $(call metal_level,pwt_engine,$(ECO4_ENGINE),$(ECO3_ENGINE),ENGINE,$(MEMORY_LEFS) $(ECO3_LANE_VIEWS)/pwt_lane.lef,$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(ECO3_LANE_VIEWS)/pwt_lane_slow.lib,$(FAST_CELL_LIBS) $(MEMORY_LIBS) $(ECO3_LANE_VIEWS)/pwt_lane_fast.lib,$(CELL_GDS) $(ECO3_LANE)/final.gds,$(ECO3_ENGINE)/final.gds,flow/eco4_map.py flow/eco3_map.py,$(ECO4_VERSION),,eco4))
$(ECO4_ENGINE)/scratch.stamp $(ECO4_ENGINE)/final.stamp: $(ECO3_LANE_VIEWS)/pwt_lane.lef

# Picture of where the engine's masks changed
$(ECO4_ENGINE)/diff.png: $(ECO4_ENGINE)/layers.txt flow/gds_diff_picture.py
	@klayout -zz -r flow/gds_diff_picture.py -rd before=$(ECO3_ENGINE)/final.gds -rd after=$(ECO4_ENGINE)/final.gds \
	  -rd layers="$$(awk '/ differs /{print $$1}' $(ECO4_ENGINE)/layers.txt | sort -u | tr '\n' ' ')" -rd png=$@

# Views of the changed engine, as the base engine's
$(ECO4_ENGINE_VIEWS)/views.stamp: $(ECO4_ENGINE)/final.def $(ECO3_LANE_VIEWS)/pwt_lane.lef FORCE
	@mkdir -p $(ECO4_ENGINE_VIEWS)
	@$(STAMP) $@ $(ECO4_ENGINE)/final.def $(ECO4_ENGINE)/final.spef $(ECO3_LANE_VIEWS)/pwt_lane_slow.lib \
	  $(ECO3_LANE_VIEWS)/pwt_lane_typical.lib $(ECO3_LANE_VIEWS)/pwt_lane_fast.lib flow/views.tcl flow/write_sdc.tcl \
	  flow/read_design.tcl flow/engine_abstract.py $(ENGINE)/floorplan_plan.json $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) constraints/ocv.sdc
$(ECO4_ENGINE_VIEWS)/pwt_engine.lef: $(ECO4_ENGINE_VIEWS)/views.stamp
	@for corner in slow typical fast; do \
	  echo "timing view of pwt_engine, revision eco4, $$corner corner"; \
	  case $$corner in slow) libs="$(SLOW_CELL_LIBS)";; fast) libs="$(FAST_CELL_LIBS)";; *) libs="$(TYPICAL_CELL_LIBS)";; esac; \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS) $(ECO3_LANE_VIEWS)/pwt_lane.lef" \
	    SLOW_LIBS="$$libs $(MEMORY_LIBS) $(ECO3_LANE_VIEWS)/pwt_lane_$$corner.lib" \
	    ENGINE_VIEW=1 SDC=$(ENGINE_SDC) VIEW_ODB=$(ECO4_ENGINE)/final.odb VIEW_SPEF=$(ECO4_ENGINE)/final.spef VIEW_CELL=pwt_engine \
	    VIEW_CORNER=$$corner VIEW_LIB=$(ECO4_ENGINE_VIEWS)/pwt_engine_$$corner.lib VIEW_LEF=$$([ $$corner = slow ] && echo $@) \
	    $(PNR) flow/views.tcl > $(ECO4_ENGINE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	@python3 flow/engine_abstract.py $@ --plan $(ENGINE)/floorplan_plan.json
	@for sdc in $(ENGINE_SDC) $(ENGINE_SHIFT_SDC); do \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS) $(ECO3_LANE_VIEWS)/pwt_lane.lef" \
	    SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(ECO3_LANE_VIEWS)/pwt_lane_slow.lib" SDC=$$sdc \
	    VIEW_ODB=$(ECO4_ENGINE)/final.odb VIEW_SPEF=$(ECO4_ENGINE)/final.spef \
	    VIEW_SDC=$(ECO4_ENGINE_VIEWS)/$$(basename $$sdc) $(PNR) flow/write_sdc.tcl > $(ECO4_ENGINE_VIEWS)/$$(basename $$sdc).log 2>&1 || exit 1; \
	done
$(eval $(call engine_pins,$(ECO4_ENGINE)/final.def,$(ECO4_ENGINE_VIEWS)))

# The lone-beat run of the bench of eco4 must fail on the RTL of eco3, with the two beats of the defect (a lone beat while a request is served, and during a core reset) among the
# failures. The failure limit is raised so that both show.
eco4_on_eco3_failures := "unexpected beat 0964c933 on ring_out in the place of lone beat 0064c933" \
  "unexpected beat 0dee845b on ring_out in the place of lone beat 04ee845b" \
  "unexpected beat 0923358a on ring_out in the place of lone beat 0123358a"
eco4-bench-on-eco3: $(ECO)/eco3/pwt_engine.json $(ECO)/eco4/pwt_engine.json
	@$(bench_runs) $(ECO)/eco4/pwt_engine.json --rtl $(ECO)/eco3/pwt_engine.json --runs +test=ring_lone \
	  --plusargs +max_failures=500 --out $(ECO)/eco4/bench_on_eco3 --expect $(eco4_on_eco3_failures)
	@echo "eco4-bench-on-eco3: the bench of eco4 fails on the RTL of eco3"

# Each mutant of the eco4 change must fail a run of the eco4 bench
ECO4_MUTANTS := $(sort $(wildcard tests/eco4_mutants/*.patch))
eco4-mutants: $(ECO)/eco4/pwt_engine.json
	@$(bench_runs) $(ECO)/eco4/pwt_engine.json --source $(ECO)/eco4/source --mutants $(ECO4_MUTANTS) \
	  --runs +test=ring_lone +test=ring +test= --out $(ECO)/eco4/mutants

# Project checks on the sign-off data of eco4 (the lane of eco3), and its spares against the base
checks-eco4: $(ECO4_ENGINE_VIEWS)/pwt_engine.lef
	@$(MAKE) --no-print-directory checks CHECKS=build/checks-eco4 CHECK_LANE_RUN=build/signoff/pwt_lane_eco3 \
	  CHECK_ENGINE_RUN=build/signoff/pwt_engine_eco4 IR_ODB=$(ECO4_ENGINE)/final.odb IR_ENGINE_DEF=$(ECO4_ENGINE)/final.def \
	  CHECK_ENGINE_LEF=$(ECO4_ENGINE_VIEWS)/pwt_engine.lef
	@python3 scripts/check_spares.py --base $(ENGINE)/final.def --revision $(ECO4_ENGINE)/final.def

# Hand-off of eco4: the lane of eco3 and the changed engine
HANDOFF_ENGINE_ECO4_SIGNOFF ?= $(SIGNOFF_RUNS)/pwt_engine_eco4
.PHONY: eco4-handoff
eco4-handoff: eco4
	@$(HANDOFF_LEVEL) --revision eco4 --level pwt_lane --gds $(ECO3_LANE)/final.gds --netlist $(ECO3_LANE)/final.v \
	  --layout $(ECO3_LANE) --views $(ECO3_LANE_VIEWS) --signoff $(HANDOFF_LANE_ECO3_SIGNOFF) --libs $(SIGNOFF_VIEWS)/pwt_lane_eco3 \
	  --note "the lane of revision eco3, unchanged in eco4"
	@$(HANDOFF_LEVEL) --revision eco4 --level pwt_engine --gds $(ECO4_ENGINE)/final.gds --netlist $(ECO4_ENGINE)/final.v \
	  --layout $(ECO4_ENGINE) --views $(ECO4_ENGINE_VIEWS) --signoff $(HANDOFF_ENGINE_ECO4_SIGNOFF) --libs $(SIGNOFF_VIEWS)/pwt_engine_eco4 \
	  --note "the engine of revision eco3 changed in metal and via layers only"

# make eco-handoff hands off eco4 too
eco-handoff: eco4-handoff
