# Translation engine, 1.2 GHz grade: six pwt_lane partitions, broadcast, merge tree, ring node
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 15,000 cells of the engine level itself
cells = 30000

# Engine share of the 3% static drop per rail; each lane has 1.0%
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# Register ring, 100 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Multipole input, west edge
[[timing.port]]
name = "mp_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Local output, east edge
[[timing.port]]
name = "le_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Register ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput: one source box per 1,024 cycles with two translators, 2,048 with one
[[goal]]
figure = "box_interval_times_translators"
value = "bench_box_interval_cycles * bench_translators"
max = 2048

# Outline of the 1.1 GHz grade at RTL freeze: two rows of three lanes on the spine, channels of at most 12 um, 594.0 x 282.69 um
[[goal]]
figure = "die_area_um2"
max = 168500
