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

# Scan ports only shift in the shift mode, whose budgets are locked; in the
# functional mode they get a token 100 ps
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Bump array over the engine: one feed point on each M9 strap under a 16 um pad.
# Written by flow/bump_sources.py (make pwt_engine.power_sources) from the placed engine.
[power]
# The workload runs ring_clk at the functional mode's 10 ns
workload = "test=workload +ring_ns=10"
sources.VDD = [["M9", 28.08, 25.0], ["M9", 18.08, 25.0], ["M9", 78.08, 25.0], ["M9", 68.08, 25.0], ["M9", 128.08, 25.0], ["M9", 118.08, 25.0], ["M9", 178.08, 25.0], ["M9", 168.08, 25.0], ["M9", 228.08, 25.0], ["M9", 218.08, 25.0], ["M9", 278.08, 25.0], ["M9", 268.08, 25.0], ["M9", 328.08, 25.0], ["M9", 318.08, 25.0], ["M9", 378.08, 25.0], ["M9", 368.08, 25.0], ["M9", 428.08, 25.0], ["M9", 418.08, 25.0], ["M9", 478.08, 25.0], ["M9", 468.08, 25.0], ["M9", 528.08, 25.0], ["M9", 518.08, 25.0], ["M9", 578.08, 25.0], ["M9", 568.08, 25.0], ["M9", 28.08, 75.0], ["M9", 18.08, 75.0], ["M9", 78.08, 75.0], ["M9", 68.08, 75.0], ["M9", 128.08, 75.0], ["M9", 118.08, 75.0], ["M9", 178.08, 75.0], ["M9", 168.08, 75.0], ["M9", 228.08, 75.0], ["M9", 218.08, 75.0], ["M9", 278.08, 75.0], ["M9", 268.08, 75.0], ["M9", 328.08, 75.0], ["M9", 318.08, 75.0], ["M9", 378.08, 75.0], ["M9", 368.08, 75.0], ["M9", 428.08, 75.0], ["M9", 418.08, 75.0], ["M9", 478.08, 75.0], ["M9", 468.08, 75.0], ["M9", 528.08, 75.0], ["M9", 518.08, 75.0], ["M9", 578.08, 75.0], ["M9", 568.08, 75.0], ["M9", 28.08, 125.0], ["M9", 18.08, 125.0], ["M9", 78.08, 125.0], ["M9", 68.08, 125.0], ["M9", 128.08, 125.0], ["M9", 118.08, 125.0], ["M9", 178.08, 125.0], ["M9", 168.08, 125.0], ["M9", 228.08, 125.0], ["M9", 218.08, 125.0], ["M9", 278.08, 125.0], ["M9", 268.08, 125.0], ["M9", 328.08, 125.0], ["M9", 318.08, 125.0], ["M9", 378.08, 125.0], ["M9", 368.08, 125.0], ["M9", 428.08, 125.0], ["M9", 418.08, 125.0], ["M9", 478.08, 125.0], ["M9", 468.08, 125.0], ["M9", 528.08, 125.0], ["M9", 518.08, 125.0], ["M9", 578.08, 125.0], ["M9", 568.08, 125.0], ["M9", 28.08, 175.0], ["M9", 18.08, 175.0], ["M9", 78.08, 175.0], ["M9", 68.08, 175.0], ["M9", 128.08, 175.0], ["M9", 118.08, 175.0], ["M9", 178.08, 175.0], ["M9", 168.08, 175.0], ["M9", 228.08, 175.0], ["M9", 218.08, 175.0], ["M9", 278.08, 175.0], ["M9", 268.08, 175.0], ["M9", 328.08, 175.0], ["M9", 318.08, 175.0], ["M9", 378.08, 175.0], ["M9", 368.08, 175.0], ["M9", 428.08, 175.0], ["M9", 418.08, 175.0], ["M9", 478.08, 175.0], ["M9", 468.08, 175.0], ["M9", 528.08, 175.0], ["M9", 518.08, 175.0], ["M9", 578.08, 175.0], ["M9", 568.08, 175.0], ["M9", 28.08, 225.0], ["M9", 18.08, 225.0], ["M9", 78.08, 225.0], ["M9", 68.08, 225.0], ["M9", 128.08, 225.0], ["M9", 118.08, 225.0], ["M9", 178.08, 225.0], ["M9", 168.08, 225.0], ["M9", 228.08, 225.0], ["M9", 218.08, 225.0], ["M9", 278.08, 225.0], ["M9", 268.08, 225.0], ["M9", 328.08, 225.0], ["M9", 318.08, 225.0], ["M9", 378.08, 225.0], ["M9", 368.08, 225.0], ["M9", 428.08, 225.0], ["M9", 418.08, 225.0], ["M9", 478.08, 225.0], ["M9", 468.08, 225.0], ["M9", 528.08, 225.0], ["M9", 518.08, 225.0], ["M9", 578.08, 225.0], ["M9", 568.08, 225.0]]
sources.VSS = [["M9", 53.08, 50.0], ["M9", 43.08, 50.0], ["M9", 103.08, 50.0], ["M9", 93.08, 50.0], ["M9", 153.08, 50.0], ["M9", 143.08, 50.0], ["M9", 203.08, 50.0], ["M9", 193.08, 50.0], ["M9", 253.08, 50.0], ["M9", 243.08, 50.0], ["M9", 303.08, 50.0], ["M9", 293.08, 50.0], ["M9", 353.08, 50.0], ["M9", 343.08, 50.0], ["M9", 403.08, 50.0], ["M9", 393.08, 50.0], ["M9", 453.08, 50.0], ["M9", 443.08, 50.0], ["M9", 503.08, 50.0], ["M9", 493.08, 50.0], ["M9", 553.08, 50.0], ["M9", 543.08, 50.0], ["M9", 53.08, 100.0], ["M9", 43.08, 100.0], ["M9", 103.08, 100.0], ["M9", 93.08, 100.0], ["M9", 153.08, 100.0], ["M9", 143.08, 100.0], ["M9", 203.08, 100.0], ["M9", 193.08, 100.0], ["M9", 253.08, 100.0], ["M9", 243.08, 100.0], ["M9", 303.08, 100.0], ["M9", 293.08, 100.0], ["M9", 353.08, 100.0], ["M9", 343.08, 100.0], ["M9", 403.08, 100.0], ["M9", 393.08, 100.0], ["M9", 453.08, 100.0], ["M9", 443.08, 100.0], ["M9", 503.08, 100.0], ["M9", 493.08, 100.0], ["M9", 553.08, 100.0], ["M9", 543.08, 100.0], ["M9", 53.08, 150.0], ["M9", 43.08, 150.0], ["M9", 103.08, 150.0], ["M9", 93.08, 150.0], ["M9", 153.08, 150.0], ["M9", 143.08, 150.0], ["M9", 203.08, 150.0], ["M9", 193.08, 150.0], ["M9", 253.08, 150.0], ["M9", 243.08, 150.0], ["M9", 303.08, 150.0], ["M9", 293.08, 150.0], ["M9", 353.08, 150.0], ["M9", 343.08, 150.0], ["M9", 403.08, 150.0], ["M9", 393.08, 150.0], ["M9", 453.08, 150.0], ["M9", 443.08, 150.0], ["M9", 503.08, 150.0], ["M9", 493.08, 150.0], ["M9", 553.08, 150.0], ["M9", 543.08, 150.0], ["M9", 53.08, 200.0], ["M9", 43.08, 200.0], ["M9", 103.08, 200.0], ["M9", 93.08, 200.0], ["M9", 153.08, 200.0], ["M9", 143.08, 200.0], ["M9", 203.08, 200.0], ["M9", 193.08, 200.0], ["M9", 253.08, 200.0], ["M9", 243.08, 200.0], ["M9", 303.08, 200.0], ["M9", 293.08, 200.0], ["M9", 353.08, 200.0], ["M9", 343.08, 200.0], ["M9", 403.08, 200.0], ["M9", 393.08, 200.0], ["M9", 453.08, 200.0], ["M9", 443.08, 200.0], ["M9", 503.08, 200.0], ["M9", 493.08, 200.0], ["M9", 553.08, 200.0], ["M9", 543.08, 200.0], ["M9", 53.08, 250.0], ["M9", 43.08, 250.0], ["M9", 103.08, 250.0], ["M9", 93.08, 250.0], ["M9", 153.08, 250.0], ["M9", 143.08, 250.0], ["M9", 203.08, 250.0], ["M9", 193.08, 250.0], ["M9", 253.08, 250.0], ["M9", 243.08, 250.0], ["M9", 303.08, 250.0], ["M9", 293.08, 250.0], ["M9", 353.08, 250.0], ["M9", 343.08, 250.0], ["M9", 403.08, 250.0], ["M9", 393.08, 250.0], ["M9", 453.08, 250.0], ["M9", 443.08, 250.0], ["M9", 503.08, 250.0], ["M9", 493.08, 250.0], ["M9", 553.08, 250.0], ["M9", 543.08, 250.0]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Crossings between clk and ring_clk, all inside the ring node and the reset block
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core.acknowledge", "u_ring_side.request"]
reason = "request and acknowledge of the ring node's handshake, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_reset_sync.sync_stage1", "u_reset.u_core_reset_sync.sync_stage2"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_reset_sync.sync_stage1", "u_reset.u_ring_reset_sync.sync_stage2"]
reason = "the ring reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_n", "u_reset.ring_side_rst_n"]
reason = "each domain's reset is synchronized into the other half of the ring node, so that either reset ends a handshake on both sides"

[[crossing]]
scheme = "qualified"
from = ["u_ring_side.request_write", "u_ring_side.request_target", "u_ring_side.request_data", "u_ring_side.request_address"]
reason = "request fields, held stable while the request is up; the core half loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.reply_error", "u_ring_core.reply_data"]
reason = "reply fields, held stable while the acknowledge is up; the ring half loads them on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.core_rst_n"]
reason = "the bypass of the core reset synchronizer, which test_mode selects while the tester drives the reset; test_mode is 0 in func"
