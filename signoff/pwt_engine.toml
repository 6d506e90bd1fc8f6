include = ["signoff/pwt_engine.limits.toml", "signoff/pwt_engine.common.toml"]
design = "designs/pwt_engine.json"

[files]
synth = "build/pwt_engine/synth.v"
def = "build/pwt_engine/final.def"
gds = "build/pwt_engine/final.gds"

# The workload runs ring_clk at the functional mode's 10 ns; the bump sources are in the common file
[power]
workload = "test=workload +ring_ns=10"

# The lane is a hardened partition, used here through its abstract
[[macro]]
name = "pwt_lane"
lef = "build/pwt_lane/views/pwt_lane.lef"
gds = "build/pwt_lane/final.gds"
# Timing views written from the lane sign-off's own extraction of each corner
lib = { slow = "build/signoff_views/pwt_lane/pwt_lane_slow.lib", typical = "build/signoff_views/pwt_lane/pwt_lane_typical.lib", fast = "build/signoff_views/pwt_lane/pwt_lane_fast.lib" }

