# pwt_lane settings, by stage

# Synthesis
LANE_SDC := constraints/pwt_lane.func.sdc
LANE_SHIFT_SDC := constraints/pwt_lane.shift.sdc

# Floorplan: outline at 46 % starting utilization, 3:2, macro band on the north edge
export LANE_UTILIZATION := 0.46
export LANE_CORE_MARGIN := 1.08
export LANE_MACRO_HALO := 1.08
export LANE_PAIR_CHANNEL := 10.0
export LANE_BANK_CHANNEL := 16.0
export LANE_PAIR_GAP := 1.08
export LANE_BANK_GAP := 4.32
LANE_FLOORPLAN_SETTINGS := $(LANE_UTILIZATION) $(LANE_CORE_MARGIN) $(LANE_MACRO_HALO) $(LANE_PAIR_CHANNEL) \
  $(LANE_BANK_CHANNEL) $(LANE_PAIR_GAP) $(LANE_BANK_GAP)

# Placement: routing on M1 to M6 only, four chains on the core clock
LANE_TOP_LAYER := M6
LANE_SIGNAL_LAYERS := M2-$(LANE_TOP_LAYER)
LANE_CLOCK_LAYERS := M4-$(LANE_TOP_LAYER)
LANE_SCAN_CHAINS := clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1] clk:scan_in[2]:scan_out[2] \
  clk:scan_in[3]:scan_out[3]
LANE_PLACE_DENSITY := 0.55
LANE_PLACE_SETTINGS := $(LANE_SCAN_CHAINS) $(LANE_PLACE_DENSITY) $(LANE_SIGNAL_LAYERS) $(LANE_CLOCK_LAYERS)

# Clock tree: LVT buffers from the clock pin, skew bounded so that port registers stay near the mean
LANE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
LANE_CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
LANE_CLOCK_MEMORY_BUFFER := BUFx12_ASAP7_75t_L
LANE_CLOCK_CLUSTER_SIZE := 24
LANE_CLOCK_MAX_SKEW := 40
LANE_SETUP_MARGIN := 10
LANE_CLOCK_SETTINGS := $(LANE_CLOCK_BUFFERS) $(LANE_CLOCK_ROOT_BUFFER) $(LANE_CLOCK_MEMORY_BUFFER) $(LANE_CLOCK_CLUSTER_SIZE) $(LANE_CLOCK_MAX_SKEW) \
  $(LANE_SETUP_MARGIN)

# Hold: fast corner, every mode. Sign-off read hold 2.2 ps worse than the flow in release 1.0 (+2.7
# against +4.9 ps), and a metal-only change needs at least 5 ps at sign-off, so 5 + 2.2 and 2 ps in hand.
LANE_HOLD_MARGIN := 9
LANE_HOLD_SETTINGS := $(LANE_HOLD_MARGIN) $(LANE_SETUP_MARGIN)

# Routing: detailed routing starts only from a global route without overflow and within 45 ps of the clock
LANE_ROUTE_ADJUSTMENT := 0.25
LANE_ROUTE_SLACK_FLOOR := 45
LANE_ROUTE_SETTINGS := $(LANE_ROUTE_ADJUSTMENT) $(LANE_ROUTE_SLACK_FLOOR) $(LANE_SIGNAL_LAYERS) $(LANE_CLOCK_LAYERS)
