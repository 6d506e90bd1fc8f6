# Model, testbench, continuous integration and sign-off runs

.PHONY: model cases bench bench-version-bad rtl-tests ci ci-signoff-engine ci-signoff-lane ci-early ci-eco

SIGNOFF_JOBS ?= 4

# reference model self-tests, and the cases regenerated from it
model:
	@python3 -m unittest discover -s model

cases:
	@python3 model/gen_cases.py

# testbench, design checks, coverage and mutants of both levels
bench:
	@signoff run signoff/pwt_engine.toml --only lock,design,bench --out build/so-bench-engine -j $(SIGNOFF_JOBS)
	@signoff run signoff/pwt_lane.toml --only lock,design,bench --out build/so-bench-lane -j $(SIGNOFF_JOBS)

# Runs of the bench in the simulator, outside the sign-off: the memory models and models of the kit
# cells that the RTL instantiates
BENCH_MODELS := $(sort $(wildcard rtl/macros/*.v)) tests/engine/ICGx1_ASAP7_75t_L.sv tests/engine/TIEHIx1_ASAP7_75t_L.sv \
  tests/engine/TIELOx1_ASAP7_75t_L.sv
BENCH_JOBS ?= 4
bench_runs = $(check_tools) python3 tests/bench_runs.py --models "$(BENCH_MODELS)" --jobs $(BENCH_JOBS)

# The version check must fail when the bench expects another version than the RTL's
bench-version-bad:
	@$(bench_runs) designs/pwt_engine.json --runs +test=workload --plusargs "+lane_version=2 +engine_version=2" \
	  --out build/bench-version-bad --expect "ENGINE_INFO 00001601, status 0, expected version 2" \
	  $(foreach lane,0 1 2 3 4 5,"LANE_INFO of lane $(lane) is 0000011$(lane), status 0, expected version 2")
	@echo "bench-version-bad: the bench fails on a version that the RTL does not read"

ci-signoff-engine:
	@signoff run signoff/pwt_engine.toml --only lock,design,bench,coverage,mutants --out build/so-ci-engine -j $(SIGNOFF_JOBS)

ci-signoff-lane:
	@signoff run signoff/pwt_lane.toml --only lock,design,bench,coverage,mutants --out build/so-ci-lane -j $(SIGNOFF_JOBS)

# constraints and taps of every level, on the placed lane and the synthesized engine
ci-early: ci-flow $(ENGINE)/synth.v
	@$(MAKE) --no-print-directory check-spares-bad SPARES_BAD_DEF=$(LANE)/global_legal.def
	@signoff run signoff/pwt_lane.toml --early $(LANE)/global_legal.def --out build/so-early-lane -j $(SIGNOFF_JOBS)
	@signoff run signoff/pwt_engine.toml --early $(ENGINE)/synth.v --out build/so-early-engine -j $(SIGNOFF_JOBS)

# testbench of the late-change revisions and of the 1.2 GHz grade's engine, on their patched RTL and
# cases; the benches of eco3 and eco4 must also fail on the RTL of the revision before and on every
# mutant of their change, and the grade's lone-beat run on the grade's base RTL
ci-eco: build/eco/eco1/pwt_lane.json build/eco/eco2/pwt_engine.json build/eco/eco3/pwt_engine.json build/eco/eco4/pwt_engine.json \
  build/eco/1g2/pwt_engine.json
	@signoff run signoff/pwt_lane_eco1.toml --only lock,design,bench --out build/so-ci-eco1 -j 2
	@signoff run signoff/pwt_engine_eco2.toml --only lock,design,bench --out build/so-ci-eco2 -j 2
	@signoff run signoff/pwt_engine_eco3.toml --only lock,design,bench --out build/so-ci-eco3 -j 2
	@signoff run signoff/pwt_engine_eco4.toml --only lock,design,bench --out build/so-ci-eco4 -j 2
	@signoff run signoff/pwt_engine_1g2.toml --only lock,design,bench --out build/so-ci-1g2 -j 2
	@$(MAKE) --no-print-directory eco3-bench-on-eco2 eco3-mutants eco4-bench-on-eco3 eco4-mutants eco-1g2-bench-on-base BENCH_JOBS=2

# everything that continuous integration runs; the four groups run side by side
# unit tests of the RTL blocks, and the engine with stand-in lanes at three seeds
rtl-tests:
	@bash tests/units/run.sh -j 2
	@sh tests/engine/run_smoke.sh

ci: model rtl-tests check-floorplan-bad check-bad check-bad-1g2 check-sdc-bad bench-version-bad
	@$(MAKE) --no-print-directory -j 4 ci-signoff-engine ci-signoff-lane ci-early ci-eco
# ---------------------------------------------------------------- project checks

include tools/checks.mk

.PHONY: checks check-placed check-scan check-reset check-flat-timing check-clocks check-cell-mix check-m6 check-ir check-ir-bad check-bad \
  check-sdc-bad checks-1g2 check-floorplan-spares check-bad-1g2 check-ir-bad-1g2

CHECKS ?= build/checks

# Sign-off's netlists and parasitics of each level, or before routing the placed ones (CHECK_STAGE=placed).
# A late-change revision names its own sign-off runs and output folder (make checks-eco1, checks-eco2).
# The core clock's period (CLK_PERIOD_PS), the constraints and the limits are the speed grade's.
CHECK_STAGE ?= final
CHECK_LANE_RUN ?= build/signoff/pwt_lane
CHECK_ENGINE_RUN ?= build/signoff/pwt_engine
CHECK_ENGINE_LEF ?= $(ENGINE_DELIVERED)/views/pwt_engine.lef
ifeq ($(CHECK_STAGE),final)
CHECK_LANE_NETLIST := $(CHECK_LANE_RUN)/layout/final.v
CHECK_ENGINE_NETLIST := $(CHECK_ENGINE_RUN)/layout/final.v
CHECK_LANE_SPEF := $(CHECK_LANE_RUN)/parasitics/{corner}.spef
CHECK_ENGINE_SPEF := $(CHECK_ENGINE_RUN)/parasitics/{corner}.spef
CHECK_LANE_DEF := $(CHECK_LANE_RUN)/layout/final.def
CHECK_ENGINE_DEF := $(CHECK_ENGINE_RUN)/layout/final.def
else
CHECK_LANE_NETLIST := $(CHECKS)/pwt_lane/place.v
CHECK_ENGINE_NETLIST := $(CHECKS)/pwt_engine/place.v
CHECK_LANE_SPEF := $(CHECKS)/pwt_lane/place.spef
CHECK_ENGINE_SPEF := $(CHECKS)/pwt_engine/place.spef
CHECK_LANE_DEF := $(LANE)/place.def
CHECK_ENGINE_DEF := $(ENGINE)/place.def
endif
flat_inputs = --top-netlist $(CHECK_ENGINE_NETLIST) --block-netlist $(CHECK_LANE_NETLIST) \
  --top-spef $(CHECK_ENGINE_SPEF) --block-spef $(CHECK_LANE_SPEF) --stage $(CHECK_STAGE) \
  --slow-libs "$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" --fast-libs "$(FAST_CELL_LIBS) $(MEMORY_LIBS)" \
  --period $(CLK_PERIOD_PS) --engine-func-sdc $(ENGINE_SDC) --engine-shift-sdc $(ENGINE_SHIFT_SDC) --lane-func-sdc $(LANE_SDC)

checks: check-scan check-reset check-flat-timing check-clocks check-cell-mix check-m6 check-ir

check-placed:
	@mkdir -p $(CHECKS)/pwt_lane $(CHECKS)/pwt_engine
	@$(layout_env) $(check_tools) ESTIMATE_ODB=$(LANE)/place.odb ESTIMATE_SPEF=$(CHECKS)/pwt_lane/place.spef \
	  ESTIMATE_NETLIST=$(CHECKS)/pwt_lane/place.v $(CHECK_PNR) scripts/estimate_parasitics.tcl > $(CHECKS)/pwt_lane/estimate.log 2>&1
	@$(engine_layout_env) $(check_tools) ESTIMATE_ODB=$(ENGINE)/place.odb ESTIMATE_SPEF=$(CHECKS)/pwt_engine/place.spef \
	  ESTIMATE_NETLIST=$(CHECKS)/pwt_engine/place.v $(CHECK_PNR) scripts/estimate_parasitics.tcl > $(CHECKS)/pwt_engine/estimate.log 2>&1

check-scan:
	@$(check_tools) python3 scripts/scan_shift.py --netlist $(CHECK_LANE_NETLIST) --out $(CHECKS)/scan_pwt_lane
	@$(check_tools) python3 scripts/scan_shift.py --netlist $(CHECK_ENGINE_NETLIST) --netlist $(CHECK_LANE_NETLIST) \
	  --out $(CHECKS)/scan_pwt_engine --timeout 14400

check-reset:
	@$(check_tools) python3 scripts/reset_xcheck.py --netlist $(CHECK_ENGINE_NETLIST) --netlist $(CHECK_LANE_NETLIST) \
	  --out $(CHECKS)/reset_xcheck

check-flat-timing:
	@$(check_tools) python3 scripts/flat_timing.py timing $(flat_inputs) --out $(CHECKS)/flat_timing

check-clocks:
	@$(check_tools) python3 scripts/flat_timing.py clocks $(flat_inputs) --out $(CHECKS)/clocks

check-cell-mix:
	@python3 scripts/cell_mix.py --lane-def $(CHECK_LANE_DEF) --engine-def $(CHECK_ENGINE_DEF) \
	  --lane-floorplan $(LANE)/floorplan.def --lane-lef $(LANE)/views/pwt_lane.lef

check-m6:
	@python3 scripts/m6_reservation.py --lane-def $(CHECK_LANE_DEF) --engine-def $(CHECK_ENGINE_DEF) \
	  --lane-lef $(LANE)/views/pwt_lane.lef --engine-lef $(CHECK_ENGINE_LEF)

# The engine's share of the static drop with each lane's power drawn along its supply straps
IR_CONFIG ?= signoff/pwt_engine.common.toml
IR_ODB ?= $(ENGINE_DELIVERED)/final.odb
IR_ENGINE_DEF ?= $(ENGINE_DELIVERED)/final.def
CHECK_ENGINE_LIMITS ?= signoff/pwt_engine$(GRADE_SUFFIX).limits.toml
CHECK_LANE_LIMITS ?= signoff/pwt_lane$(GRADE_SUFFIX).limits.toml
ir_inputs = --odb $(IR_ODB) --engine-def $(IR_ENGINE_DEF) --lane-def $(CHECK_LANE_DEF) \
  --lane-lef $(LANE)/views/pwt_lane.lef --memory-lefs "$(MEMORY_LEFS)" --lane-report $(CHECK_LANE_RUN)/report.json \
  --config $(IR_CONFIG) --limits $(CHECK_ENGINE_LIMITS) --lane-limits $(CHECK_LANE_LIMITS) \
  --libs "$(TYPICAL_CELL_LIBS) $(MEMORY_LIBS) $(LANE)/views/pwt_lane_typical.lib" --sdc $(ENGINE_SDC) --period $(CLK_PERIOD_PS) \
  --rc $(PLATFORM)/setRC.tcl
check-ir:
	@$(check_tools) python3 scripts/ir_spread.py $(ir_inputs) --out $(CHECKS)/ir_spread

# Its faulty input needs the engine's layout, so it stands apart from check-bad: lanes that draw three times
# their power must break the engine's share
check-ir-bad:
	@mkdir -p $(CHECKS)
	@! $(check_tools) python3 scripts/ir_spread.py $(ir_inputs) --lane-scale 3 --out $(CHECKS)/bad_ir > $(CHECKS)/bad_ir.txt
	@grep -q "^FAIL VDD: drop" $(CHECKS)/bad_ir.txt || { echo "ir_spread missed its fault"; exit 1; }
	@echo "check-ir-bad: the drop check fails on lanes that draw three times their power"

# Every check must fail on its small faulty input, and for the reason planted there
bad_libs = $(foreach part,INVBUF_LVT INVBUF_RVT,$(LIB_DIR)/asap7sc7p5t_$(part)_$(1)_nldm_220122.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib
bad_flat = --top-netlist tests/cases/bad_flat/pwt_engine.v --block-netlist tests/cases/bad_flat/pwt_lane.v \
  --top-spef tests/cases/bad_flat/pwt_engine.spef --block-spef tests/cases/bad_flat/pwt_lane.spef \
  --slow-libs "$(call bad_libs,SS)" --fast-libs "$(call bad_libs,FF)" --period $(CLK_PERIOD_PS) --engine-func-sdc $(ENGINE_SDC) \
  --engine-shift-sdc $(ENGINE_SHIFT_SDC) --lane-func-sdc $(LANE_SDC)
check-bad:
	@mkdir -p $(CHECKS)
	@! $(check_tools) python3 scripts/scan_shift.py --netlist tests/cases/bad_scan/chains.v \
	  --out $(CHECKS)/bad_scan > $(CHECKS)/bad_scan.txt
	@grep -q "FAIL chain 1: scan_out\[1\] wrong" $(CHECKS)/bad_scan.txt || { echo "scan_shift missed its fault"; exit 1; }
	@! $(check_tools) python3 scripts/reset_xcheck.py --netlist tests/cases/bad_reset/pwt_engine.v \
	  --netlist tests/cases/bad_reset/pwt_lane.v --out $(CHECKS)/bad_reset > $(CHECKS)/bad_reset.txt
	@grep -q "FAIL le_valid unknown" $(CHECKS)/bad_reset.txt || { echo "reset_xcheck missed its fault"; exit 1; }
	@! $(check_tools) python3 scripts/flat_timing.py timing $(bad_flat) --out $(CHECKS)/bad_flat > $(CHECKS)/bad_flat.txt
	@grep -q "FAIL func_slow: setup slack" $(CHECKS)/bad_flat.txt || { echo "flat timing missed its fault"; exit 1; }
	@! $(check_tools) python3 scripts/flat_timing.py clocks $(bad_flat) --out $(CHECKS)/bad_clocks > $(CHECKS)/bad_clocks.txt
	@grep -q "FAIL lane_slow: registers clocked straight from a clock port" $(CHECKS)/bad_clocks.txt \
	  || { echo "the clock check missed its fault"; exit 1; }
	@! python3 scripts/cell_mix.py --lane-def tests/cases/bad_cell_mix/pwt_lane.def > $(CHECKS)/bad_cell_mix.txt
	@grep -q "FAIL pwt_lane: SLVT is 75.0% of cells" $(CHECKS)/bad_cell_mix.txt || { echo "cell_mix missed its fault"; exit 1; }
	@! python3 scripts/m6_reservation.py --lane-def tests/cases/bad_m6/pwt_lane.def > $(CHECKS)/bad_m6.txt
	@grep -q "FAIL pwt_lane: wire of crossing" $(CHECKS)/bad_m6.txt || { echo "m6_reservation missed its fault"; exit 1; }
	@! python3 scripts/m6_reservation.py --lane-def tests/cases/bad_m6/pwt_lane.def --engine-def tests/cases/bad_m6/pwt_engine.def \
	  --engine-lef tests/cases/bad_m6/pwt_engine.lef > $(CHECKS)/bad_m6_abstract.txt
	@grep -q "FAIL pwt_engine: the abstract blocks M6 in the reserved group" $(CHECKS)/bad_m6_abstract.txt \
	  || { echo "m6_reservation missed the blocked abstract"; exit 1; }
	@! python3 scripts/engine_size.py --synth tests/cases/bad_size/synth.v --def tests/cases/bad_size/final.def \
	  > $(CHECKS)/bad_size.txt
	@grep -q "FAIL cells that match no rule (1): extra_buffer_1" $(CHECKS)/bad_size.txt \
	  || { echo "engine_size missed its fault"; exit 1; }
	@echo "check-bad: every check fails on its faulty input"

# The 1.2 GHz grade: every check above on its sign-off data, then its placed floorplans and spares
IR_CONFIG_1G2 ?= signoff/pwt_engine_1g2.toml
checks-1g2:
	@$(MAKE) --no-print-directory GRADE=1g2 checks check-floorplan-spares CHECKS=build/checks-1g2 \
	  CHECK_LANE_RUN=build/signoff/pwt_lane_1g2 CHECK_ENGINE_RUN=build/signoff/pwt_engine_1g2 IR_CONFIG=$(IR_CONFIG_1G2)

# Floorplan and scan targets of both placed levels, read with the grade's settings over the base's, and
# every spare and revision-ID tie of the placement still in place in the final layout
level_settings = --settings flow/settings/$(1).mk $(if $(GRADE),--settings flow/settings/$(1)_$(GRADE).mk)
check-floorplan-spares:
	@python3 scripts/check_floorplan.py --level pwt_lane --def $(LANE)/place.def $(call level_settings,pwt_lane)
	@python3 scripts/check_floorplan.py --level pwt_engine --def $(ENGINE)/place.def $(call level_settings,pwt_engine)
	@python3 scripts/check_spares.py --base $(LANE)/place.def --revision $(CHECK_LANE_DEF)
	@python3 scripts/check_spares.py --base $(ENGINE)/place.def --revision $(CHECK_ENGINE_DEF)

# The checks that take the period must pass the case of tests/cases/bad_period at 909 ps and fail it at
# 833 ps, and refuse constraints or limits of another period than the one they are given
period_case = --top-netlist tests/cases/bad_period/pwt_engine.v --block-netlist tests/cases/bad_period/pwt_lane.v \
  --top-spef tests/cases/bad_period/pwt_engine.spef --block-spef tests/cases/bad_period/pwt_lane.spef \
  --slow-libs "$(call bad_libs,SS)" --fast-libs "$(call bad_libs,FF)" --engine-shift-sdc constraints/pwt_engine.shift.sdc
period_909 = $(period_case) --period 909 --engine-func-sdc constraints/pwt_engine.func.sdc --lane-func-sdc constraints/pwt_lane.func.sdc
period_833 = $(period_case) --period 833 --engine-func-sdc constraints/pwt_engine_1g2.func.sdc \
  --lane-func-sdc constraints/pwt_lane_1g2.func.sdc
check-bad-1g2:
	@mkdir -p $(CHECKS)
	@$(check_tools) python3 scripts/flat_timing.py clocks $(period_909) --out $(CHECKS)/period_clocks_909 \
	  > $(CHECKS)/period_clocks_909.txt || { echo "the clock check fails the case at 909 ps"; exit 1; }
	@! $(check_tools) python3 scripts/flat_timing.py clocks $(period_833) --out $(CHECKS)/period_clocks_833 \
	  > $(CHECKS)/period_clocks_833.txt
	@grep -q "FAIL lane_slow: clk latency up to [0-9.]* ps over lane alone, above 30% of 833 ps" $(CHECKS)/period_clocks_833.txt \
	  || { echo "the clock check missed the lane's latency at 833 ps"; exit 1; }
	@! $(check_tools) python3 scripts/flat_timing.py timing $(period_909) --out $(CHECKS)/period_flat_909 \
	  > $(CHECKS)/period_flat_909.txt
	@! grep -q "^FAIL .* slack" $(CHECKS)/period_flat_909.txt || { echo "flat timing fails the case's slack at 909 ps"; exit 1; }
	@! $(check_tools) python3 scripts/flat_timing.py timing $(period_833) --out $(CHECKS)/period_flat_833 \
	  > $(CHECKS)/period_flat_833.txt
	@grep -q "FAIL func_slow: setup slack -" $(CHECKS)/period_flat_833.txt || { echo "flat timing missed the setup miss at 833 ps"; exit 1; }
	@! $(check_tools) python3 scripts/flat_timing.py clocks $(period_case) --period 833 --engine-func-sdc constraints/pwt_engine_1g2.func.sdc \
	  --lane-func-sdc constraints/pwt_lane.func.sdc --out $(CHECKS)/period_sdc > $(CHECKS)/period_sdc.txt
	@grep -q "FAIL flat_timing cannot run: lane_slow: constraints/pwt_lane.func.sdc gives clk a period of 909 ps, not the 833 ps" \
	  $(CHECKS)/period_sdc.txt || { echo "the clock check took the lane's constraints of 909 ps"; exit 1; }
	@! python3 scripts/ir_spread.py --odb none --engine-def none --lane-def none --lane-lef none --memory-lefs none \
	  --lane-report none --config none --limits signoff/pwt_engine_1g2.limits.toml --lane-limits signoff/pwt_lane.limits.toml \
	  --libs none --sdc constraints/pwt_engine_1g2.func.sdc --period 833 --rc none --out $(CHECKS)/period_ir > $(CHECKS)/period_ir.txt
	@grep -q "FAIL signoff/pwt_lane.limits.toml gives clk a period of 909 ps, not the 833 ps" $(CHECKS)/period_ir.txt \
	  || { echo "ir_spread took the lane's limits of 909 ps"; exit 1; }
	@! python3 scripts/ir_spread.py --odb none --engine-def none --lane-def none --lane-lef none --memory-lefs none \
	  --lane-report tests/cases/bad_lane_report/report.json --config none --limits signoff/pwt_engine_1g2.limits.toml \
	  --lane-limits signoff/pwt_lane_1g2.limits.toml --libs none --sdc constraints/pwt_engine_1g2.func.sdc --period 833 \
	  --rc none --out $(CHECKS)/lane_report_ir > $(CHECKS)/lane_report_ir.txt
	@grep -q "verdict OPEN and power check fail, not a whole run whose power check passed" $(CHECKS)/lane_report_ir.txt \
	  || { echo "ir_spread took a lane run whose power check failed"; exit 1; }
	@echo "check-bad-1g2: the clock check and flat timing pass the case at 909 ps and fail it at 833 ps, and both they"
	@echo "  and the drop check refuse files of 909 ps at 833 ps; the drop check refuses a lane run whose power failed"

# The drop check on the layout at 833 ps, with the grade's limits and the constraints of 909 ps
check-ir-bad-1g2:
	@mkdir -p $(CHECKS)
	@! $(check_tools) python3 scripts/ir_spread.py $(ir_inputs) --limits signoff/pwt_engine_1g2.limits.toml \
	  --lane-limits signoff/pwt_lane_1g2.limits.toml --sdc constraints/pwt_engine.func.sdc --period 833 \
	  --out $(CHECKS)/bad_ir_1g2 > $(CHECKS)/bad_ir_1g2.txt
	@grep -q "FAIL constraints/pwt_engine.func.sdc gives clk a period of 909 ps, not the 833 ps" $(CHECKS)/bad_ir_1g2.txt \
	  || { echo "ir_spread took the constraints of 909 ps"; exit 1; }
	@echo "check-ir-bad-1g2: the drop check refuses the engine's constraints of 909 ps at 833 ps"

# The hand-off's SDC check must fail on constraints that lean on the sign-off installation or lack a clock
check-sdc-bad:
	@mkdir -p $(CHECKS)
	@! python3 scripts/check_sdc_standalone.py tests/cases/bad_sdc/sourced.sdc tests/cases/bad_sdc/no_clock.sdc \
	  > $(CHECKS)/bad_sdc.txt
	@for fault in "sourced.sdc:6: source command" "sourced.sdc:6: refers to /opt/signoff" \
	  "sourced.sdc:7: calls the sign-off proc at_mean_arrival" "sourced.sdc:8: calls the sign-off proc mean_clock_arrival" \
	  "sourced.sdc:10: set_input_delay has no numeric value" "sourced.sdc:11: set_input_delay has no numeric value" \
	  "sourced.sdc:12: set_output_delay has no numeric value" "no_clock.sdc: no create_clock"; do \
	  grep -qF "$$fault" $(CHECKS)/bad_sdc.txt || { echo "check_sdc_standalone missed: $$fault"; exit 1; }; done
	@echo "check-sdc-bad: the SDC check fails on every fault of tests/cases/bad_sdc"
