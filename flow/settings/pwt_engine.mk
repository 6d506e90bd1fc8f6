# pwt_engine settings, by stage

# Synthesis: the lanes are hardened blocks
ENGINE_SDC := constraints/pwt_engine.func.sdc
ENGINE_SHIFT_SDC := constraints/pwt_engine.shift.sdc

# Floorplan: two rows of three lanes on the spine
export ENGINE_LANE_CHANNEL := 12.0
export ENGINE_EDGE := 6.48
export ENGINE_RING_CHANNEL := 1
ENGINE_FLOORPLAN_SETTINGS := $(ENGINE_LANE_CHANNEL) $(ENGINE_EDGE) $(ENGINE_RING_CHANNEL)

# Placement: signals on M1 to M7, four core chains and one ring chain after the lanes' 24
ENGINE_TOP_LAYER := M7
ENGINE_SIGNAL_LAYERS := M2-$(ENGINE_TOP_LAYER)
ENGINE_CLOCK_LAYERS := M4-$(ENGINE_TOP_LAYER)
ENGINE_SCAN_CHAINS := clk:scan_in[24]:scan_out[24] clk:scan_in[25]:scan_out[25] clk:scan_in[26]:scan_out[26] \
  clk:scan_in[27]:scan_out[27] ring_clk:scan_in[28]:scan_out[28]
ENGINE_SYNC_PATTERN := sync_stage1
ENGINE_PLACE_DENSITY := 0.55
ENGINE_PLACE_SETTINGS := $(ENGINE_SCAN_CHAINS) $(ENGINE_SYNC_PATTERN) $(ENGINE_PLACE_DENSITY) $(ENGINE_SIGNAL_LAYERS) \
  $(ENGINE_CLOCK_LAYERS)

# Clock tree: LVT buffers from the clock pin. The lanes' views carry their insertion delay, so the
# engine's port registers are balanced to the lanes' registers.
ENGINE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
ENGINE_CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
ENGINE_CLOCK_MEMORY_BUFFER := BUFx12_ASAP7_75t_L
ENGINE_CLOCK_CLUSTER_SIZE := 24
# The tree builder's skew bound: at 40 ps the engine's own registers spread over 46.3 ps (engine-08),
# at 25 ps over 21.2 ps (engine-09)
ENGINE_CLOCK_MAX_SKEW := 25
ENGINE_SETUP_MARGIN := 10
ENGINE_CLOCK_SETTINGS := $(ENGINE_CLOCK_BUFFERS) $(ENGINE_CLOCK_ROOT_BUFFER) $(ENGINE_CLOCK_MEMORY_BUFFER) $(ENGINE_CLOCK_CLUSTER_SIZE) \
  $(ENGINE_CLOCK_MAX_SKEW) $(ENGINE_SETUP_MARGIN)

# Hold: fast corner, every mode. The lanes' paths into the merge FIFOs met the 5 ps margin in the flow
# and missed by 5.5 ps at sign-off (signoff-engine-02), so the engine keeps 12 ps in hand.
ENGINE_HOLD_MARGIN := 12
ENGINE_HOLD_SETTINGS := $(ENGINE_HOLD_MARGIN) $(ENGINE_SETUP_MARGIN)

# Routing: signals on M2 to M7, detailed routing only from a global route with a free track on every edge
ENGINE_ROUTE_ADJUSTMENT := 0.25
ENGINE_ROUTE_SLACK_FLOOR := 45
ENGINE_ROUTE_SETTINGS := $(ENGINE_ROUTE_ADJUSTMENT) $(ENGINE_ROUTE_SLACK_FLOOR) $(ENGINE_SIGNAL_LAYERS) \
  $(ENGINE_CLOCK_LAYERS)
