# Late change 4 on the 1.2 GHz grade, in metal and via layers only, included by eco.mk
#
# The grade is built from the base RTL. Its ring node gets the change of revision eco4 (a lone beat for
# this node is dropped) on the grade's routed engine, as eco4 does on eco3's: the base RTL with
# eco/1g2_lone_beat.patch is synthesized for the equivalence check, the change is mapped onto spare gates
# and revision-ID ties (flow/eco4_map.py) and routed on M2 and M3 (the metal_level steps of eco3.mk). The
# engine then reads version 5. The lane of the grade is unchanged. The changed engine is the one that the
# grade delivers (ENGINE_DELIVERED in the Makefile): its sign-off, views, checks and hand-off.

.PHONY: eco-1g2 eco-1g2-bench eco-1g2-bench-on-base

ECO1G2 := $(ECO)/1g2
ECO1G2_ENGINE := $(ECO1G2)/pwt_engine
ECO1G2_ENGINE_VIEWS := $(ECO1G2_ENGINE)/views
ECO1G2_VERSION := 5

# Sources of the grade's revision: the base RTL with the ring node's change and version 5, and the bench
# with the lone-beat run; the cases are the base's (no late change 1). Its design description is the
# grade's, so the bench keeps the grade's runs and clocks and adds the lone-beat run.
1g2_PATCHES := eco/1g2_lone_beat.patch
1g2_NEW_FILES :=
1g2_PLUSARGS := +engine_version=$(ECO1G2_VERSION)
1g2_RUNS := "+test=ring_lone +ring_ns=1 +seed=14"
$(ECO1G2)/design.stamp: $(ECO1G2)/source/done FORCE
	@$(STAMP) $@ $(ECO1G2)/source/done designs/pwt_engine_1g2.json flow/eco_design.py \
	  --text "$(1g2_PLUSARGS) $(subst ",,$(1g2_RUNS))"
$(ECO1G2)/pwt_engine.json: $(ECO1G2)/design.stamp
	@python3 flow/eco_design.py designs/pwt_engine_1g2.json $(ECO1G2)/source --plusargs "$(1g2_PLUSARGS)" \
	  --runs $(1g2_RUNS) --out $@

# The lone-beat run on the changed grade, and on the grade's base RTL, where it must fail with the beats of
# the defect: a lone beat while a request is served, and during a core reset. The failure limit is raised
# so that both show. ENGINE_INFO reads 1 there, not 5, which the run reports as well.
eco1g2_on_base_failures := "unexpected beat 0964c933 on ring_out in the place of lone beat 0064c933" \
  "unexpected beat 0dee845b on ring_out in the place of lone beat 04ee845b" \
  "ENGINE_INFO 00001601, status 0, expected version 5"
eco-1g2-bench: $(ECO1G2)/pwt_engine.json
	@$(bench_runs) $(ECO1G2)/pwt_engine.json --runs +test=ring_lone --out $(ECO1G2)/bench
eco-1g2-bench-on-base: $(ECO1G2)/pwt_engine.json
	@$(bench_runs) $(ECO1G2)/pwt_engine.json --rtl designs/pwt_engine_1g2.json --runs +test=ring_lone \
	  --plusargs +max_failures=500 --out $(ECO1G2)/bench_on_base --expect $(eco1g2_on_base_failures)
	@echo "eco-1g2-bench-on-base: the lone-beat run fails on the grade's base RTL"

ifeq ($(GRADE),1g2)

eco-1g2: $(ECO1G2_ENGINE)/final.gds $(ECO1G2_ENGINE)/synth.v $(ECO1G2_ENGINE)/compare.txt $(ECO1G2_ENGINE)/layers.txt \
  $(ECO1G2_ENGINE)/changed_timing.txt $(ECO1G2_ENGINE)/diff.png $(ECO1G2_ENGINE_VIEWS)/pwt_engine.lef \
  $(ECO1G2_ENGINE_VIEWS)/pwt_engine.pins $(ECO1G2)/pwt_engine.json

# Synthesis of the changed engine at the grade's constraints, the reference of the equivalence check
$(ECO1G2_ENGINE)/synth.stamp: $(ECO1G2)/source/done $(LANE_VIEWS)/pwt_lane_slow.lib FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(call eco_files,1g2,$(ENGINE_FILES)) $(ENGINE_SDC) constraints/ocv.sdc tools/synth.tcl \
	  $(LANE_VIEWS)/pwt_lane_slow.lib --text "$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(SYNTH_DONT_USE)"
$(ECO1G2_ENGINE)/synth.v: $(ECO1G2_ENGINE)/synth.stamp
	@echo "synthesis of pwt_engine, 1.2 GHz grade with late change 4"
	@SYNTH_TOP=pwt_engine SYNTH_OUT=$(dir $@) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(call eco_files,1g2,$(ENGINE_FILES))" \
	  SYNTH_SDC=$(ENGINE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(LANE_VIEWS)/pwt_lane_slow.lib" SYNTH_BLACKBOXES="$(MEMORIES) pwt_lane" \
	  $(SYNTH) > $(dir $@)synth.log 2>&1

$(eval $(call metal_level,pwt_engine,$(ECO1G2_ENGINE),$(ENGINE),ENGINE,$(ENGINE_MACRO_LEFS),$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(LANE_VIEWS)/pwt_lane_slow.lib,$(FAST_CELL_LIBS) $(MEMORY_LIBS) $(LANE_VIEWS)/pwt_lane_fast.lib,$(CELL_GDS) $(LANE)/final.gds,$(ENGINE)/final.gds,flow/eco4_map.py flow/eco3_map.py,$(ECO1G2_VERSION),,1g2))
$(ECO1G2_ENGINE)/scratch.stamp $(ECO1G2_ENGINE)/final.stamp: $(LANE_VIEWS)/pwt_lane.lef

# Picture of where the engine's masks changed
$(ECO1G2_ENGINE)/diff.png: $(ECO1G2_ENGINE)/layers.txt flow/gds_diff_picture.py
	@klayout -zz -r flow/gds_diff_picture.py -rd before=$(ENGINE)/final.gds -rd after=$(ECO1G2_ENGINE)/final.gds \
	  -rd layers="$$(awk '/ differs /{print $$1}' $(ECO1G2_ENGINE)/layers.txt | sort -u | tr '\n' ' ')" -rd png=$@

# Views of the changed engine, as the grade's engine's, each corner in a session of its own
$(ECO1G2_ENGINE_VIEWS)/views.stamp: $(ECO1G2_ENGINE)/final.def $(LANE_VIEWS)/pwt_lane.lef FORCE
	@mkdir -p $(ECO1G2_ENGINE_VIEWS)
	@$(STAMP) $@ $(ECO1G2_ENGINE)/final.def $(ECO1G2_ENGINE)/final.spef $(LANE_VIEWS)/pwt_lane_slow.lib \
	  $(LANE_VIEWS)/pwt_lane_typical.lib $(LANE_VIEWS)/pwt_lane_fast.lib flow/views.tcl flow/write_sdc.tcl \
	  flow/read_design.tcl flow/engine_abstract.py $(ENGINE)/floorplan_plan.json $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) constraints/ocv.sdc
$(ECO1G2_ENGINE_VIEWS)/pwt_engine.lef: $(ECO1G2_ENGINE_VIEWS)/views.stamp
	@for corner in slow typical fast; do \
	  echo "timing view of pwt_engine, 1.2 GHz grade with late change 4, $$corner corner"; \
	  case $$corner in slow) libs="$(SLOW_CELL_LIBS)";; fast) libs="$(FAST_CELL_LIBS)";; *) libs="$(TYPICAL_CELL_LIBS)";; esac; \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(ENGINE_MACRO_LEFS)" SLOW_LIBS="$$libs $(MEMORY_LIBS) $(LANE_VIEWS)/pwt_lane_$$corner.lib" \
	    ENGINE_VIEW=1 SDC=$(ENGINE_SDC) VIEW_ODB=$(ECO1G2_ENGINE)/final.odb VIEW_SPEF=$(ECO1G2_ENGINE)/final.spef VIEW_CELL=pwt_engine \
	    VIEW_CORNER=$$corner VIEW_LIB=$(ECO1G2_ENGINE_VIEWS)/pwt_engine_$$corner.lib VIEW_LEF=$$([ $$corner = slow ] && echo $@) \
	    $(PNR) flow/views.tcl > $(ECO1G2_ENGINE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	@python3 flow/engine_abstract.py $@ --plan $(ENGINE)/floorplan_plan.json
	@for entry in func:$(ENGINE_SDC) shift:$(ENGINE_SHIFT_SDC); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  $(engine_layout_env) SDC=$$sdc VIEW_ODB=$(ECO1G2_ENGINE)/final.odb VIEW_SPEF=$(ECO1G2_ENGINE)/final.spef \
	    VIEW_SDC=$(ECO1G2_ENGINE_VIEWS)/pwt_engine.$$mode.sdc $(PNR) flow/write_sdc.tcl \
	    > $(ECO1G2_ENGINE_VIEWS)/pwt_engine.$$mode.sdc.log 2>&1 || exit 1; \
	done
$(eval $(call engine_pins,$(ECO1G2_ENGINE)/final.def,$(ECO1G2_ENGINE_VIEWS)))

else

eco-1g2:
	@$(MAKE) --no-print-directory GRADE=1g2 eco-1g2

endif
