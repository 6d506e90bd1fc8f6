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
LANE_FLOORPLAN_SETTINGS := $(LANE_UTILIZATION) $(LANE_CORE_MARGIN) $(LANE_MACRO_HALO) $(LANE_PAIR_CHANNEL) \
  $(LANE_BANK_CHANNEL) $(LANE_PAIR_GAP)

# Placement: routing on M1 to M6 only, four chains on the core clock
LANE_TOP_LAYER := M6
LANE_SIGNAL_LAYERS := M2-$(LANE_TOP_LAYER)
LANE_CLOCK_LAYERS := M4-$(LANE_TOP_LAYER)
LANE_SCAN_CHAINS := clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1] clk:scan_in[2]:scan_out[2] \
  clk:scan_in[3]:scan_out[3]
LANE_PLACE_DENSITY := 0.55
LANE_PLACE_SETTINGS := $(LANE_SCAN_CHAINS) $(LANE_PLACE_DENSITY) $(LANE_SIGNAL_LAYERS) $(LANE_CLOCK_LAYERS)
