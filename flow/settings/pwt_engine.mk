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
