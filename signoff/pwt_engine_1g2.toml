# pwt_engine of the 1.2 GHz grade, as delivered: the grade's routed engine with late change 4 in metal
# (a lone ring beat for this node is dropped, version 5), with the grade's lanes
include = ["signoff/pwt_engine_1g2.limits.toml", "signoff/pwt_engine_1g2.common.toml"]
design = "build/eco/1g2/pwt_engine.json"

[files]
synth = "build/eco/1g2/pwt_engine/synth.v"
def = "build/eco/1g2/pwt_engine/final.def"
gds = "build/eco/1g2/pwt_engine/final.gds"

# The workload run reads the revision's own cases and version, and its name says so; ring_clk at 10 ns
# (the bump sources are in the common file)
[power]
workload = "test=workload,cases=cases,engine_version=5 +ring_ns=10"

# The ring node's change and the version are made on spare gates and the revision-ID ties of the grade's
# routed engine, in metal and via layers only: the cells, their places and the fill stay, and so do V3
# and every layer above. The changed nets are routed on M2 and M3, and M1 holds the vias down to the
# cells' pins, although its mask does not change.
[frozen]
start = "build/pwt_engine_1g2/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "late change 4 on the 1.2 GHz grade is a metal-only change: two spare gates drop a lone ring beat, and the changed version bit moves to the other tie of its pair"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The lane is a hardened partition, used here through its abstract
[[macro]]
name = "pwt_lane"
lef = "build/pwt_lane_1g2/views/pwt_lane.lef"
gds = "build/pwt_lane_1g2/final.gds"
# Timing views written from the lane sign-off's own extraction of each corner
lib = { slow = "build/signoff_views/pwt_lane_1g2/pwt_lane_slow.lib", typical = "build/signoff_views/pwt_lane_1g2/pwt_lane_typical.lib", fast = "build/signoff_views/pwt_lane_1g2/pwt_lane_fast.lib" }
