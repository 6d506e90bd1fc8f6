# Timing views from the sign-off's extraction, included by the Makefile
#
# A level's Liberty view at each corner is written from the parasitics that its own whole sign-off
# run extracted at that corner (build/signoff/CONFIGURATION/parasitics), one corner a session. These
# are the views that the hand-off delivers, and the engine's sign-off times its lanes through the
# lane's views of this kind. The views in each build folder's views/ come from the layout tool's own
# extraction and serve the layout of the level above only.

SIGNOFF_VIEWS := build/signoff_views

# $(1) the configuration, $(2) the level, $(3) its routed database, $(4) macro LEF files, $(5) its
# functional constraints, $(6) for an engine, the configuration of its lane
define signoff_views
$(SIGNOFF_VIEWS)/$(1)/views.stamp: $(if $(6),$(SIGNOFF_VIEWS)/$(6)/pwt_lane_slow.lib) FORCE
	@mkdir -p $$(dir $$@)
	@for extraction in SS TT FF; do test -s $(SIGNOFF_RUNS)/$(1)/parasitics/$$$$extraction.spef || \
	  { echo "FAIL $(1): $(SIGNOFF_RUNS)/$(1)/parasitics/$$$$extraction.spef is missing; its views come from a whole sign-off run"; \
	    exit 1; }; done
	@$$(STAMP) $$@ $(3) $(foreach extraction,SS TT FF,$(SIGNOFF_RUNS)/$(1)/parasitics/$(extraction).spef) \
	  flow/signoff_views.tcl flow/annotation.py flow/read_design.tcl $(5) constraints/ocv.sdc \
	  $(if $(6),$(foreach corner,slow typical fast,$(SIGNOFF_VIEWS)/$(6)/pwt_lane_$(corner).lib))
$(SIGNOFF_VIEWS)/$(1)/$(2)_slow.lib: $(SIGNOFF_VIEWS)/$(1)/views.stamp
	@for entry in slow:SS typical:TT fast:FF; do \
	  corner=$$$${entry%%:*}; extraction=$$$${entry#*:}; \
	  echo "timing view of $(1) at the $$$$corner corner, from the sign-off's extraction"; \
	  case $$$$corner in slow) libs="$$(SLOW_CELL_LIBS)";; fast) libs="$$(FAST_CELL_LIBS)";; *) libs="$$(TYPICAL_CELL_LIBS)";; esac; \
	  CELL_LEFS="$$(CELL_LEFS)" MACRO_LEFS="$(4)" SLOW_LIBS="$$$$libs $$(MEMORY_LIBS)$(if $(6), $(SIGNOFF_VIEWS)/$(6)/pwt_lane_$$$$corner.lib)" \
	    $(if $(6),ENGINE_VIEW=1,LANE_VIEW=1) SDC=$(5) VIEW_ODB=$(3) VIEW_SPEF=$(SIGNOFF_RUNS)/$(1)/parasitics/$$$$extraction.spef \
	    VIEW_CELL=$(2) VIEW_CORNER=$$$$corner VIEW_LIB=$(SIGNOFF_VIEWS)/$(1)/$(2)_$$$$corner.lib \
	    $$(PNR) flow/signoff_views.tcl > $(SIGNOFF_VIEWS)/$(1)/$$$$corner.log 2>&1 || exit 1; \
	  python3 flow/annotation.py $(SIGNOFF_VIEWS)/$(1)/$$$$corner.log --def $(basename $(3)).def || exit 1; \
	done
$(SIGNOFF_VIEWS)/$(1)/$(2)_typical.lib $(SIGNOFF_VIEWS)/$(1)/$(2)_fast.lib: $(SIGNOFF_VIEWS)/$(1)/$(2)_slow.lib ;
.PHONY: signoff-views-$(1)
signoff-views-$(1): $(SIGNOFF_VIEWS)/$(1)/$(2)_slow.lib
endef

# Both levels of the grade being built (the engine that it delivers), then the revisions of the 1.1 GHz grade. The engine of eco1 is
# the base engine's layout around the eco1 lanes, with parasitics from its own sign-off run.
$(eval $(call signoff_views,pwt_lane$(GRADE_SUFFIX),pwt_lane,$(LANE)/final.odb,$(MEMORY_LEFS),$(LANE_SDC)))
$(eval $(call signoff_views,pwt_engine$(GRADE_SUFFIX),pwt_engine,$(ENGINE_DELIVERED)/final.odb,$(ENGINE_MACRO_LEFS),$(ENGINE_SDC),pwt_lane$(GRADE_SUFFIX)))
ifeq ($(GRADE),)
$(eval $(call signoff_views,pwt_lane_eco1,pwt_lane,$(ECO1_LANE)/final.odb,$(MEMORY_LEFS),$(LANE_SDC)))
$(eval $(call signoff_views,pwt_lane_eco3,pwt_lane,$(ECO3_LANE)/final.odb,$(MEMORY_LEFS),$(LANE_SDC)))
$(eval $(call signoff_views,pwt_engine_eco1,pwt_engine,$(ENGINE)/final.odb,$(MEMORY_LEFS) $(ECO1_LANE_VIEWS)/pwt_lane.lef,$(ENGINE_SDC),pwt_lane_eco1))
$(eval $(call signoff_views,pwt_engine_eco2,pwt_engine,$(ECO2_ENGINE)/final.odb,$(MEMORY_LEFS) $(ECO1_LANE_VIEWS)/pwt_lane.lef,$(ENGINE_SDC),pwt_lane_eco1))
$(eval $(call signoff_views,pwt_engine_eco3,pwt_engine,$(ECO3_ENGINE)/final.odb,$(MEMORY_LEFS) $(ECO3_LANE_VIEWS)/pwt_lane.lef,$(ENGINE_SDC),pwt_lane_eco3))
$(eval $(call signoff_views,pwt_engine_eco4,pwt_engine,$(ECO4_ENGINE)/final.odb,$(MEMORY_LEFS) $(ECO3_LANE_VIEWS)/pwt_lane.lef,$(ENGINE_SDC),pwt_lane_eco3))
endif

# An engine's sign-off reads its lane's views of this kind. In make signoff they follow the lane's run.
signoff-run-pwt_engine$(GRADE_SUFFIX): $(SIGNOFF_VIEWS)/pwt_lane$(GRADE_SUFFIX)/pwt_lane_slow.lib
ifeq ($(SIGNOFF_ORDERED),1)
$(SIGNOFF_VIEWS)/pwt_lane$(GRADE_SUFFIX)/views.stamp: signoff-run-pwt_lane$(GRADE_SUFFIX)
endif
ifeq ($(GRADE),)
signoff-run-pwt_engine_eco1 signoff-run-pwt_engine_eco2: $(SIGNOFF_VIEWS)/pwt_lane_eco1/pwt_lane_slow.lib
signoff-run-pwt_engine_eco3 signoff-run-pwt_engine_eco4: $(SIGNOFF_VIEWS)/pwt_lane_eco3/pwt_lane_slow.lib
signoff-run-pwt_engine_1g2: $(SIGNOFF_VIEWS)/pwt_lane_1g2/pwt_lane_slow.lib
ifeq ($(SIGNOFF_ORDERED),1)
$(SIGNOFF_VIEWS)/pwt_lane_eco1/views.stamp: signoff-run-pwt_lane_eco1
$(SIGNOFF_VIEWS)/pwt_lane_eco3/views.stamp: signoff-run-pwt_lane_eco3
$(SIGNOFF_VIEWS)/pwt_lane_1g2/pwt_lane_slow.lib: signoff-run-pwt_lane_1g2
endif

# The grade's views are made with the grade's settings
$(SIGNOFF_VIEWS)/pwt_lane_1g2/pwt_lane_slow.lib $(SIGNOFF_VIEWS)/pwt_engine_1g2/pwt_engine_slow.lib: FORCE
	@$(MAKE) --no-print-directory GRADE=1g2 SIGNOFF_ORDERED= $@
endif

# The hand-off delivers these views
pwt_lane.handoff: $(SIGNOFF_VIEWS)/pwt_lane$(GRADE_SUFFIX)/pwt_lane_slow.lib
pwt_engine.handoff: $(SIGNOFF_VIEWS)/pwt_engine$(GRADE_SUFFIX)/pwt_engine_slow.lib
ifeq ($(GRADE),)
eco-handoff: $(foreach config,pwt_lane_eco1 pwt_lane_eco3,$(SIGNOFF_VIEWS)/$(config)/pwt_lane_slow.lib) \
  $(foreach config,pwt_engine_eco1 pwt_engine_eco2 pwt_engine_eco3,$(SIGNOFF_VIEWS)/$(config)/pwt_engine_slow.lib)
eco4-handoff: $(SIGNOFF_VIEWS)/pwt_lane_eco3/pwt_lane_slow.lib $(SIGNOFF_VIEWS)/pwt_engine_eco4/pwt_engine_slow.lib
endif

# The annotation check must fail on a session that left a driver partly without parasitics, and on a
# loaded driver without them, planted in the lane's slow-corner log
.PHONY: check-annotation-bad
check-annotation-bad: $(SIGNOFF_VIEWS)/pwt_lane/pwt_lane_slow.lib
	@mkdir -p build/annotation-bad
	@sed 's/^Found 0 partially/Found 2 partially/' $(SIGNOFF_VIEWS)/pwt_lane/slow.log > build/annotation-bad/partial.log
	@! python3 flow/annotation.py build/annotation-bad/partial.log --def $(LANE)/final.def
	@sed 's/^ test_mode$$/ u_regs.cfg_error$$_SDFF_PP0_\/QN/' $(SIGNOFF_VIEWS)/pwt_lane/slow.log > build/annotation-bad/loaded.log
	@grep -q 'cfg_error' build/annotation-bad/loaded.log || { echo "check-annotation-bad: the planted driver is missing"; exit 1; }
	@! python3 flow/annotation.py build/annotation-bad/loaded.log --def $(LANE)/final.def
	@echo "check-annotation-bad: the annotation check fails on both planted logs"
