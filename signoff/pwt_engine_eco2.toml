# pwt_engine, revision eco2: the merge keeps one output credit (late change 2), with the lanes of revision eco1
include = ["signoff/pwt_engine.limits.toml", "signoff/pwt_engine.common.toml"]
design = "build/eco/eco2/pwt_engine.json"

[files]
synth = "build/eco/eco2/pwt_engine/synth.v"
def = "build/eco/eco2/pwt_engine/final.def"
gds = "build/eco/eco2/pwt_engine/final.gds"

# The workload run reads the revision's own cases and versions, and its name says so; ring_clk at 10 ns
[power]
workload = "test=workload,cases=cases,credit_reserve=1,lane_version=2,engine_version=2 +ring_ns=10"

# The credit change goes into the frozen routed engine: its ports, pins, outline and clock tree stay
[frozen]
start = "build/pwt_engine/final.def"
keep = ["ports", "pins", "outline", "clock_tree"]
reason = "late change 2 changes only the credit check beside the output credit counter"

# A late change may move at most 1% of the frozen engine level's 22,331 cells (256 spares and 16
# revision-ID ties among them, fill and taps left out)
[[goal]]
figure = "cells_moved"
max = 223

# The lane of revision eco1, used here through its abstract
[[macro]]
name = "pwt_lane"
lef = "build/eco/eco1/pwt_lane/views/pwt_lane.lef"
gds = "build/eco/eco1/pwt_lane/final.gds"
# Timing views written from the lane sign-off's own extraction of each corner
lib = { slow = "build/signoff_views/pwt_lane_eco1/pwt_lane_slow.lib", typical = "build/signoff_views/pwt_lane_eco1/pwt_lane_typical.lib", fast = "build/signoff_views/pwt_lane_eco1/pwt_lane_fast.lib" }
report = "build/signoff/pwt_lane_eco1/report.json"

