# pwt_engine, revision eco3: version 3 (late change 3), with the lanes of revision eco3
include = ["signoff/pwt_engine.limits.toml", "signoff/pwt_engine.common.toml"]
design = "build/eco/eco3/pwt_engine.json"

[files]
synth = "build/eco/eco3/pwt_engine/synth.v"
def = "build/eco/eco3/pwt_engine/final.def"
gds = "build/eco/eco3/pwt_engine/final.gds"

# The workload run reads the revision's own cases and versions, and its name says so; ring_clk at 10 ns
[power]
workload = "test=workload,cases=cases,credit_reserve=1,lane_version=3,engine_version=3 +ring_ns=10"

# The version change is made on the revision-ID ties of the routed engine of eco2, in metal and via
# layers only: the cells, their places and the fill stay, and so do V3 and every layer above. The
# changed net is routed on M2 and M3, and M1 holds the vias down to the ties' pins, although its mask
# does not change (runs/eco3-01.rst).
[frozen]
start = "build/eco/eco2/pwt_engine/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "late change 3 is a metal-only change: each changed version bit moves to the other tie of its pair"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The lane of revision eco3, used here through its abstract
[[macro]]
name = "pwt_lane"
lef = "build/eco/eco3/pwt_lane/views/pwt_lane.lef"
gds = "build/eco/eco3/pwt_lane/final.gds"
# Timing views written from the lane sign-off's own extraction of each corner
lib = { slow = "build/signoff_views/pwt_lane_eco3/pwt_lane_slow.lib", typical = "build/signoff_views/pwt_lane_eco3/pwt_lane_typical.lib", fast = "build/signoff_views/pwt_lane_eco3/pwt_lane_fast.lib" }
report = "build/signoff/pwt_lane_eco3/report.json"

