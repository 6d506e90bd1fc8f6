include = "signoff/pwt_engine.limits.toml"
design = "designs/pwt_engine.json"

[files]
synth = "build/pwt_engine/synth.v"
def = "build/pwt_engine/final.def"
gds = "build/pwt_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwt_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwt_engine.shift.sdc"]

# The lane is a hardened partition, used here through its abstract
[[macro]]
name = "pwt_lane"
lef = "build/pwt_lane/views/pwt_lane.lef"
gds = "build/pwt_lane/final.gds"
lib = { slow = "build/pwt_lane/views/pwt_lane_slow.lib", typical = "build/pwt_lane/views/pwt_lane_typical.lib", fast = "build/pwt_lane/views/pwt_lane_fast.lib" }

# Behavioral models of the memories; the kit's are wrong or missing
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
