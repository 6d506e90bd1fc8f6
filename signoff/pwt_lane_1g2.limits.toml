# Direction lane, 1.2 GHz grade: hardened partition, six instances in the engine
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 28,000 cells
cells = 56000

# Lane share of the 3% static drop per rail; the engine has 2.0%
[limits]
ir_drop_pct = 1.0

# Signals and power on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Memory power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# Outline of the 1.1 GHz grade at RTL freeze: 3:2 at 46% starting utilization, 185.76 x 123.93 um
[[goal]]
figure = "die_area_um2"
max = 23100
