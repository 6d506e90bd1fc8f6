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

# Clock trunk: the lanes' clock pins come off the register tree onto a trunk of BUFx16f from the
# centre of the spine, two stages to every column, and the register tree is delayed at the root to
# the lanes' registers' mean arrival, their pin plus the middle of the lane view's clock tree paths.
# The lane's registers alone average 14 ps above that middle. With that as the offset, one delay
# buffer went in and the flat means met, but hold repair took 1,872 buffers against 1,487 and the
# engine's setup slack fell from +98 to +46 ps (engine-10 trial), so the offset stays 0.
ENGINE_CLOCK_TRUNK_BLOCKS := pwt_lane
ENGINE_CLOCK_TRUNK_PORT := clk
ENGINE_CLOCK_TRUNK_CLOCK := clk
ENGINE_CLOCK_TRUNK_BUFFER := BUFx16f_ASAP7_75t_L
ENGINE_CLOCK_TRUNK_TRIM := BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L \
  BUFx2_ASAP7_75t_L
ENGINE_CLOCK_TRUNK_SEGMENT := 120
ENGINE_CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
ENGINE_CLOCK_BLOCK_VIEW = $(LANE_VIEWS)/pwt_lane_slow.lib
ENGINE_CLOCK_BLOCK_OFFSET := 0
ENGINE_CLOCK_BLOCK_TOLERANCE := 13
ENGINE_CLOCK_SETTINGS := $(ENGINE_CLOCK_BUFFERS) $(ENGINE_CLOCK_ROOT_BUFFER) $(ENGINE_CLOCK_MEMORY_BUFFER) $(ENGINE_CLOCK_CLUSTER_SIZE) \
  $(ENGINE_CLOCK_MAX_SKEW) $(ENGINE_SETUP_MARGIN) $(ENGINE_CLOCK_TRUNK_BLOCKS) $(ENGINE_CLOCK_TRUNK_PORT) \
  $(ENGINE_CLOCK_TRUNK_CLOCK) $(ENGINE_CLOCK_TRUNK_BUFFER) $(ENGINE_CLOCK_TRUNK_TRIM) $(ENGINE_CLOCK_TRUNK_SEGMENT) \
  $(ENGINE_CLOCK_DELAY_BUFFER) $(ENGINE_CLOCK_BLOCK_OFFSET) $(ENGINE_CLOCK_BLOCK_TOLERANCE)

# Hold: fast corner, every mode. The lanes' paths into the merge FIFOs met the 5 ps margin in the flow
# and missed by 5.5 ps at sign-off (signoff-engine-02), so the engine keeps 12 ps in hand. In release
# 1.0 sign-off read 5.0 ps less than the flow (+7.1 against +12.1), which leaves the 5 ps that a
# metal-only change needs, with 2 ps to spare.
ENGINE_HOLD_MARGIN := 12
ENGINE_HOLD_SETTINGS := $(ENGINE_HOLD_MARGIN) $(ENGINE_SETUP_MARGIN)

# Routing: signals on M2 to M7, detailed routing only from a global route with a free track on every edge
ENGINE_ROUTE_ADJUSTMENT := 0.25
ENGINE_ROUTE_SLACK_FLOOR := 45
ENGINE_ROUTE_SETTINGS := $(ENGINE_ROUTE_ADJUSTMENT) $(ENGINE_ROUTE_SLACK_FLOOR) $(ENGINE_SIGNAL_LAYERS) \
  $(ENGINE_CLOCK_LAYERS)
