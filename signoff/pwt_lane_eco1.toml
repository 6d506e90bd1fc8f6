# pwt_lane, revision eco1: narrowing rounds to nearest (late change 1)
include = "signoff/pwt_lane.limits.toml"
design = "build/eco/eco1/pwt_lane.json"

[files]
synth = "build/eco/eco1/pwt_lane/synth.v"
def = "build/eco/eco1/pwt_lane/final.def"
gds = "build/eco/eco1/pwt_lane/final.gds"

# The rounding change goes into the frozen routed lane: its ports, pins, outline and clock tree stay
[frozen]
start = "build/pwt_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "late change 1 changes only the narrowing logic of the conversion engine"

# A late change may move at most 1% of the frozen lane's 31,058 cells (288 spares and 16 revision-ID
# ties among them, fill and taps left out)
[[goal]]
figure = "cells_moved"
max = 310

[[mode]]
name = "func"
sdc = ["constraints/pwt_lane.func.sdc"]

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
input_ns = [0.025, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
