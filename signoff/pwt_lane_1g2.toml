include = "signoff/pwt_lane_1g2.limits.toml"
design = "designs/pwt_lane_1g2.json"

[files]
synth = "build/pwt_lane_1g2/synth.v"
def = "build/pwt_lane_1g2/final.def"
gds = "build/pwt_lane_1g2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwt_lane_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwt_lane.shift.sdc"]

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

# The lane has no reset synchronizer for test_mode to bypass, and its clock gates take scan_en
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane keeps the test_mode port of the engine's lane interface, and nothing in it needs the signal"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Lane port budgets, derived from the spine's flop-to-flop paths in the
# floorplan document: every lane input is registered inside its pin and every
# output leaves from a register.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
