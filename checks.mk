# Model, testbench, continuous integration and sign-off runs

.PHONY: model cases bench ci ci-signoff-engine ci-signoff-lane ci-early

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

ci-signoff-engine:
	@signoff run signoff/pwt_engine.toml --only lock,design,bench,coverage,mutants --out build/so-ci-engine -j $(SIGNOFF_JOBS)

ci-signoff-lane:
	@signoff run signoff/pwt_lane.toml --only lock,design,bench,coverage,mutants --out build/so-ci-lane -j $(SIGNOFF_JOBS)

# constraints and taps of every level, on the placed lane and the synthesized engine
ci-early: ci-flow $(ENGINE)/synth.v
	@signoff run signoff/pwt_lane.toml --early $(LANE)/global_legal.def --out build/so-early-lane -j $(SIGNOFF_JOBS)
	@signoff run signoff/pwt_engine.toml --early $(ENGINE)/synth.v --out build/so-early-engine -j $(SIGNOFF_JOBS)

# everything that continuous integration runs; the three groups run side by side
ci: model check-floorplan-bad
	@$(MAKE) --no-print-directory -j 3 ci-signoff-engine ci-signoff-lane ci-early
