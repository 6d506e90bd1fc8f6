# pwt_engine, revision eco1: the frozen engine around the lanes of late change 1
include = ["signoff/pwt_engine.limits.toml", "signoff/pwt_engine.common.toml"]
design = "build/eco/eco1/pwt_engine.json"

[files]
synth = "build/pwt_engine/synth.v"
def = "build/pwt_engine/final.def"
gds = "build/eco/eco1/pwt_engine/final.gds"

# The workload run reads the revision's own cases and versions, and its name says so; ring_clk at 10 ns
[power]
workload = "test=workload,cases=cases,lane_version=2 +ring_ns=10"

# No frozen check here: the engine's layout is the base engine's own DEF, unchanged, which sign-off
# refuses to compare with itself. The lanes' change is held to its frozen check in pwt_lane_eco1.

# The lane of revision eco1, used here through its abstract
[[macro]]
name = "pwt_lane"
lef = "build/eco/eco1/pwt_lane/views/pwt_lane.lef"
gds = "build/eco/eco1/pwt_lane/final.gds"
# Timing views written from the lane sign-off's own extraction of each corner
lib = { slow = "build/signoff_views/pwt_lane_eco1/pwt_lane_slow.lib", typical = "build/signoff_views/pwt_lane_eco1/pwt_lane_typical.lib", fast = "build/signoff_views/pwt_lane_eco1/pwt_lane_fast.lib" }
report = "build/signoff/pwt_lane_eco1/report.json"

