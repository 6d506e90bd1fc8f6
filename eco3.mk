# Late change 3, in metal and via layers only, included by eco.mk
#
# Revision eco3 starts from the routed levels of eco2 (the lane of eco1, the engine of eco2). The
# patched RTL is synthesized for the equivalence check only. The change itself is mapped onto spare
# gates and revision-ID ties of the routed layout (flow/eco3_map.py), only the nets that it changes
# are routed while every other net is held (flow/metal_eco.tcl), and their wires are spliced into the
# routed DEF (flow/def_splice.py). Cells, places and fill stay as they were.

.PHONY: eco3 checks-eco3

ECO3_LANE := $(ECO)/eco3/pwt_lane
ECO3_LANE_VIEWS := $(ECO3_LANE)/views
ECO3_ENGINE := $(ECO)/eco3/pwt_engine
ECO3_ENGINE_VIEWS := $(ECO3_ENGINE)/views
ECO3_VERSION := 3
ECO_METAL_LAYERS := M2-M3

eco3: $(ECO3_LANE)/final.gds $(ECO3_LANE)/synth.v $(ECO3_LANE)/compare.txt $(ECO3_LANE)/layers.txt $(ECO3_LANE)/changed_timing.txt \
  $(ECO3_LANE)/diff.png \
  $(ECO3_LANE_VIEWS)/pwt_lane.lef $(ECO3_ENGINE)/final.gds $(ECO3_ENGINE)/synth.v $(ECO3_ENGINE)/compare.txt \
  $(ECO3_ENGINE)/layers.txt $(ECO)/eco3/pwt_lane.json $(ECO)/eco3/pwt_engine.json

# Synthesis of the patched RTL of both levels, the reference of the equivalence check
$(ECO3_LANE)/synth.stamp: $(ECO)/eco3/source/done FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(call eco_files,eco3,$(LANE_FILES) $(eco3_NEW_FILES)) $(LANE_SDC) constraints/ocv.sdc tools/synth.tcl \
	  --text "$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(SYNTH_DONT_USE)"
$(ECO3_LANE)/synth.v: $(ECO3_LANE)/synth.stamp
	@echo "synthesis of pwt_lane, revision eco3"
	@SYNTH_TOP=pwt_lane SYNTH_OUT=$(dir $@) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(call eco_files,eco3,$(LANE_FILES) $(eco3_NEW_FILES))" \
	  SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" SYNTH_BLACKBOXES="$(MEMORIES)" \
	  $(SYNTH) > $(dir $@)synth.log 2>&1
$(ECO3_ENGINE)/synth.stamp: $(ECO)/eco3/source/done $(LANE_VIEWS)/pwt_lane_slow.lib FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(call eco_files,eco3,$(ENGINE_FILES) $(eco3_NEW_FILES)) $(ENGINE_SDC) constraints/ocv.sdc tools/synth.tcl \
	  $(LANE_VIEWS)/pwt_lane_slow.lib --text "$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(SYNTH_DONT_USE)"
$(ECO3_ENGINE)/synth.v: $(ECO3_ENGINE)/synth.stamp
	@echo "synthesis of pwt_engine, revision eco3"
	@SYNTH_TOP=pwt_engine SYNTH_OUT=$(dir $@) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(call eco_files,eco3,$(ENGINE_FILES) $(eco3_NEW_FILES))" \
	  SYNTH_SDC=$(ENGINE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(LANE_VIEW_SLOW)" SYNTH_BLACKBOXES="$(MEMORIES) pwt_lane" \
	  $(SYNTH) > $(dir $@)synth.log 2>&1

# A level changed in metal: $(1) the level, $(2) its revision's folder, $(3) the routed folder it
# starts from, $(4) the prefix of its settings, $(5) macro LEF files, $(6) slow and $(7) fast Liberty
# files, $(8) GDS libraries, $(9) the GDS it starts from, $(10) the mapping script and the scripts that
# it imports, $(11) the new version, $(12) the mapping script's other options, $(13) the revision
define metal_level
$(2)/edits.stamp: $(3)/final.def FORCE
	@mkdir -p $(2)
	@$$(STAMP) $$@ $(3)/final.def $(10) --text "$(1) $(11)"
$(2)/edits.tcl: $(2)/edits.stamp
	@python3 $(firstword $(10)) $(3)/final.def $(12) --version $(11) --out $$@ > $(2)/edits.log

$(2)/scratch.stamp: $(2)/edits.tcl FORCE
	@$$(STAMP) $$@ $(2)/edits.tcl $(3)/final.def flow/metal_eco.tcl flow/read_design.tcl $(5) --text "$$(ECO_METAL_LAYERS)"
# Where the router finds a pin shut in, or a branch meets violations that it can't mend among the held
# wires, the session starts again without that pin as a branch's anchor
$(2)/scratch.def: $(2)/scratch.stamp
	@echo "metal-only change of $(1), revision $(13)"
	@avoid=""; for attempt in 1 2 3 4 5 6 7 8; do \
	  CELL_LEFS="$$(CELL_LEFS)" MACRO_LEFS="$(5)" SLOW_LIBS="$(6)" BASE_DEF=$(3)/final.def EDITS=$(2)/edits.tcl \
	    ECO_LAYERS=$$(ECO_METAL_LAYERS) ECO_AVOID="$$$$avoid" REPORTS=$(2) CHANGED_NETS=$(2)/changed.txt \
	    RESULT_DEF=$$@ $$(PNR) flow/metal_eco.tcl > $(2)/metal_eco.log 2>&1 && exit 0; \
	  pin=$$$$(python3 flow/shut_pin.py $(2)/metal_eco.log $(2)/metal_eco_blame.txt) || { tail -5 $(2)/metal_eco.log; exit 1; }; \
	  echo "  try $$$$attempt: the next avoids $$$$pin"; avoid="$$$$avoid $$$$pin"; \
	done; exit 1

$(2)/spliced.def: $(2)/scratch.def flow/def_splice.py
	@python3 flow/def_splice.py --routed $(3)/final.def --scratch $(2)/scratch.def --changed $(2)/changed.txt --out $$@ \
	  > $(2)/splice.log

$(2)/final.stamp: $(2)/spliced.def FORCE
	@$$(STAMP) $$@ $(2)/spliced.def flow/metal_finish.tcl flow/read_design.tcl tools/eco_hooks.tcl $$($(4)_SDC) \
	  $$($(4)_SHIFT_SDC) constraints/ocv.sdc $(5) $(6) $(7)
$(2)/final.def: $(2)/final.stamp
	@echo "final views of $(1), revision $(13)"
	@CELL_LEFS="$$(CELL_LEFS)" MACRO_LEFS="$(5)" SLOW_LIBS="$(6)" FAST_LIBS="$(7)" SPLICED_DEF=$(2)/spliced.def \
	  ECO_HOOKS=tools/eco_hooks.tcl SIGNAL_LAYERS=$$($(4)_SIGNAL_LAYERS) CLOCK_LAYERS=$$($(4)_CLOCK_LAYERS) \
	  FILL_CELLS="$$(FILL_CELLS)" MODE_SDCS="$$($(4)_SHIFT_SDC) $$($(4)_SDC)" RESULT_ODB=$(2)/final.odb RESULT_DEF=$$@ \
	  RESULT_NETLIST=$(2)/final.v RESULT_SPEF=$(2)/final.spef REPORTS=$(2) \
	  $$(PNR) flow/metal_finish.tcl > $(2)/final.log 2>&1

$(2)/compare.txt: $(2)/final.def flow/def_compare.py
	@python3 flow/def_compare.py --before $(3)/final.def --after $(2)/final.def --changed $(2)/changed.txt > $$@ \
	  || { cat $$@; exit 1; }

$(2)/gds.stamp: $(2)/final.def flow/gds_merge.py $(8) FORCE
	@$$(STAMP) $$@ $(2)/final.def flow/gds_merge.py $(8)
$(2)/final.gds: $(2)/gds.stamp
	@echo "GDS of $(1), revision $(13)"
	@$$(GDS_MERGE) -rd def=$(2)/final.def -rd gds=$$@ -rd lefs="$$(TECH_LEF) $$(CELL_LEFS) $(5)" \
	  -rd libraries="$(8)" -rd empty="$$(EMPTY_CELLS)" > $(2)/gds.log 2>&1

# Timing of the paths through the cells that the change connects, at FF and SS, before sign-off
$(2)/changed_timing.txt: $(2)/final.def flow/changed_timing.tcl
	@CELL_LEFS="$$(CELL_LEFS)" MACRO_LEFS="$(5)" SLOW_LIBS="$(6)" FAST_LIBS="$(7)" FINAL_ODB=$(2)/final.odb \
	  FINAL_SPEF=$(2)/final.spef EDITS=$(2)/edits.tcl MODE_SDCS="$$($(4)_SHIFT_SDC) $$($(4)_SDC)" RESULT=$$@ \
	  $$(PNR) flow/changed_timing.tcl > $(2)/changed_timing.log 2>&1

# The masks that differ from the GDS it started from, layer by layer
$(2)/layers.txt: $(2)/final.gds $(9) flow/gds_layers.py
	@klayout -zz -r flow/gds_layers.py -rd before=$(9) -rd after=$(2)/final.gds -rd out=$$@ > $(2)/layers.log
	@cat $(2)/layers.log
endef

$(eval $(call metal_level,pwt_lane,$(ECO3_LANE),$(ECO1_LANE),LANE,$(MEMORY_LEFS),$(SLOW_CELL_LIBS) $(MEMORY_LIBS),$(FAST_CELL_LIBS) $(MEMORY_LIBS),$(CELL_GDS),$(ECO1_LANE)/final.gds,flow/eco3_map.py,$(ECO3_VERSION),--level pwt_lane,eco3))
$(eval $(call metal_level,pwt_engine,$(ECO3_ENGINE),$(ECO2_ENGINE),ENGINE,$(MEMORY_LEFS) $(ECO3_LANE_VIEWS)/pwt_lane.lef,$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(ECO3_LANE_VIEWS)/pwt_lane_slow.lib,$(FAST_CELL_LIBS) $(MEMORY_LIBS) $(ECO3_LANE_VIEWS)/pwt_lane_fast.lib,$(CELL_GDS) $(ECO3_LANE)/final.gds,$(ECO2_ENGINE)/final.gds,flow/eco3_map.py,$(ECO3_VERSION),--level pwt_engine,eco3))
$(ECO3_ENGINE)/scratch.stamp $(ECO3_ENGINE)/final.stamp: $(ECO3_LANE_VIEWS)/pwt_lane.lef

# Picture of where the lane's masks changed
$(ECO3_LANE)/diff.png: $(ECO3_LANE)/layers.txt flow/gds_diff_picture.py
	@klayout -zz -r flow/gds_diff_picture.py -rd before=$(ECO1_LANE)/final.gds -rd after=$(ECO3_LANE)/final.gds \
	  -rd layers="$$(awk '/ differs /{print $$1}' $(ECO3_LANE)/layers.txt | sort -u | tr '\n' ' ')" -rd png=$@

# Views of the changed lane, as the base lane's
$(ECO3_LANE_VIEWS)/views.stamp: $(ECO3_LANE)/final.def FORCE
	@mkdir -p $(ECO3_LANE_VIEWS)
	@$(STAMP) $@ $(ECO3_LANE)/final.def $(ECO3_LANE)/final.spef flow/lane_abstract.py flow/pin_order.py flow/views.tcl \
	  flow/write_sdc.tcl flow/read_design.tcl $(LANE_SDC) $(LANE_SHIFT_SDC) constraints/ocv.sdc
$(ECO3_LANE_VIEWS)/pwt_lane.lef: $(ECO3_LANE_VIEWS)/views.stamp
	@python3 flow/lane_abstract.py $(ECO3_LANE)/final.def $@
	@python3 flow/pin_order.py $(ECO3_LANE)/final.def $(ECO3_LANE_VIEWS)/pwt_lane.pins
	@for corner in slow typical fast; do \
	  echo "timing view of pwt_lane, revision eco3, $$corner corner"; \
	  case $$corner in slow) libs="$(SLOW_CELL_LIBS)";; fast) libs="$(FAST_CELL_LIBS)";; *) libs="$(TYPICAL_CELL_LIBS)";; esac; \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS)" SLOW_LIBS="$$libs $(MEMORY_LIBS)" \
	    LANE_VIEW=1 SDC=$(LANE_SDC) VIEW_ODB=$(ECO3_LANE)/final.odb VIEW_SPEF=$(ECO3_LANE)/final.spef VIEW_CELL=pwt_lane \
	    VIEW_CORNER=$$corner VIEW_LIB=$(ECO3_LANE_VIEWS)/pwt_lane_$$corner.lib \
	    $(PNR) flow/views.tcl > $(ECO3_LANE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	@for sdc in $(LANE_SDC) $(LANE_SHIFT_SDC); do \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS)" SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" SDC=$$sdc \
	    VIEW_ODB=$(ECO3_LANE)/final.odb VIEW_SPEF=$(ECO3_LANE)/final.spef VIEW_SDC=$(ECO3_LANE_VIEWS)/$$(basename $$sdc) \
	    $(PNR) flow/write_sdc.tcl > $(ECO3_LANE_VIEWS)/$$(basename $$sdc).log 2>&1 || exit 1; \
	done
$(ECO3_LANE_VIEWS)/pwt_lane_slow.lib $(ECO3_LANE_VIEWS)/pwt_lane_typical.lib $(ECO3_LANE_VIEWS)/pwt_lane_fast.lib: \
  $(ECO3_LANE_VIEWS)/pwt_lane.lef ;

# Views of the changed engine, as the base engine's
$(ECO3_ENGINE_VIEWS)/views.stamp: $(ECO3_ENGINE)/final.def $(ECO3_LANE_VIEWS)/pwt_lane.lef FORCE
	@mkdir -p $(ECO3_ENGINE_VIEWS)
	@$(STAMP) $@ $(ECO3_ENGINE)/final.def $(ECO3_ENGINE)/final.spef $(ECO3_LANE_VIEWS)/pwt_lane_slow.lib \
	  $(ECO3_LANE_VIEWS)/pwt_lane_typical.lib $(ECO3_LANE_VIEWS)/pwt_lane_fast.lib flow/views.tcl flow/write_sdc.tcl \
	  flow/read_design.tcl flow/engine_abstract.py $(ENGINE)/floorplan_plan.json $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) constraints/ocv.sdc
$(ECO3_ENGINE_VIEWS)/pwt_engine.lef: $(ECO3_ENGINE_VIEWS)/views.stamp
	@for corner in slow typical fast; do \
	  echo "timing view of pwt_engine, revision eco3, $$corner corner"; \
	  case $$corner in slow) libs="$(SLOW_CELL_LIBS)";; fast) libs="$(FAST_CELL_LIBS)";; *) libs="$(TYPICAL_CELL_LIBS)";; esac; \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS) $(ECO3_LANE_VIEWS)/pwt_lane.lef" \
	    SLOW_LIBS="$$libs $(MEMORY_LIBS) $(ECO3_LANE_VIEWS)/pwt_lane_$$corner.lib" \
	    ENGINE_VIEW=1 SDC=$(ENGINE_SDC) VIEW_ODB=$(ECO3_ENGINE)/final.odb VIEW_SPEF=$(ECO3_ENGINE)/final.spef VIEW_CELL=pwt_engine \
	    VIEW_CORNER=$$corner VIEW_LIB=$(ECO3_ENGINE_VIEWS)/pwt_engine_$$corner.lib VIEW_LEF=$$([ $$corner = slow ] && echo $@) \
	    $(PNR) flow/views.tcl > $(ECO3_ENGINE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	@python3 flow/engine_abstract.py $@ --plan $(ENGINE)/floorplan_plan.json
	@for sdc in $(ENGINE_SDC) $(ENGINE_SHIFT_SDC); do \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MEMORY_LEFS) $(ECO3_LANE_VIEWS)/pwt_lane.lef" \
	    SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(ECO3_LANE_VIEWS)/pwt_lane_slow.lib" SDC=$$sdc \
	    VIEW_ODB=$(ECO3_ENGINE)/final.odb VIEW_SPEF=$(ECO3_ENGINE)/final.spef \
	    VIEW_SDC=$(ECO3_ENGINE_VIEWS)/$$(basename $$sdc) $(PNR) flow/write_sdc.tcl > $(ECO3_ENGINE_VIEWS)/$$(basename $$sdc).log 2>&1 || exit 1; \
	done
$(eval $(call engine_pins,$(ECO3_ENGINE)/final.def,$(ECO3_ENGINE_VIEWS)))

# The hand-off of eco3 (make eco-handoff) needs these views. They are named here, because a rule's
# prerequisites are expanded as it is read, and eco.mk's rule comes before these variables are set.
eco-handoff: $(ECO3_ENGINE_VIEWS)/pwt_engine.lef $(ECO3_ENGINE_VIEWS)/pwt_engine.pins

# Project checks on the sign-off data of eco3, and its spares against the base
checks-eco3: $(ECO3_ENGINE_VIEWS)/pwt_engine.lef
	@$(MAKE) --no-print-directory checks CHECKS=build/checks-eco3 CHECK_LANE_RUN=build/signoff/pwt_lane_eco3 \
	  CHECK_ENGINE_RUN=build/signoff/pwt_engine_eco3 IR_ODB=$(ECO3_ENGINE)/final.odb IR_ENGINE_DEF=$(ECO3_ENGINE)/final.def \
	  CHECK_ENGINE_LEF=$(ECO3_ENGINE_VIEWS)/pwt_engine.lef
	@python3 scripts/check_spares.py --base $(LANE)/final.def --revision $(ECO3_LANE)/final.def
	@python3 scripts/check_spares.py --base $(ENGINE)/final.def --revision $(ECO3_ENGINE)/final.def
