# pwt_lane, revision eco3: the refusal flag for table selects 6 and 7 and version 3 (late change 3)
include = "signoff/pwt_lane.limits.toml"
design = "build/eco/eco3/pwt_lane.json"

[files]
synth = "build/eco/eco3/pwt_lane/synth.v"
def = "build/eco/eco3/pwt_lane/final.def"
gds = "build/eco/eco3/pwt_lane/final.gds"

# The change is made from spare gates and revision-ID ties of the routed lane of eco1 (the lane of
# eco2), in metal and via layers only: the cells, their places and the fill stay, and so do V3 and
# every layer above. The changed nets are routed on M2 and M3, and a net that gains pins keeps its
# wires. M1 holds the vias down to the cells' pins, although its mask does not change (runs/eco3-02.rst).
[frozen]
start = "build/eco/eco1/pwt_lane/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "late change 3 is a metal-only change: spare gates take the refusal term and each changed version bit moves to the other tie of its pair"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
