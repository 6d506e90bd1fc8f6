# pwt_engine settings of the 1.2 GHz grade, read after pwt_engine.mk, whose settings hold where this file is silent

ENGINE_SDC := constraints/pwt_engine_1g2.func.sdc

# Floorplan: the outline and the lanes' places of the 1.1 GHz grade are inputs (lower row, upper row,
# then the three columns from the west)
export ENGINE_OUTLINE := 594.0 282.69
export ENGINE_LANE_PLACES := 1.094 157.696 6.48 203.904 401.328
ENGINE_FLOORPLAN_SETTINGS += $(ENGINE_OUTLINE) $(ENGINE_LANE_PLACES)

# Grid: M7 over the lanes at 2.16 um instead of 2.7 um (floorplan document, power grid of the 1.2 GHz
# grade). The offset keeps the clk pin's M7 track (x = 297.04 um) in the middle of the gap between a VSS
# and a VDD strap over the lower middle lane, as 0.65 um does at 2.7 um.
export ENGINE_LANE_M7_PITCH := 2.16
export ENGINE_LANE_M7_OFFSET := 1.876
ENGINE_FLOORPLAN_SETTINGS += $(ENGINE_LANE_M7_PITCH) $(ENGINE_LANE_M7_OFFSET)

# Hold: at FF the sign-off read the grade's engine 9.8 ps below the flow (+2.1 against +11.9 ps in
# engine-1g2-02, against 6.2 ps in release 1.1), on the broadcast into a lane, so the flow keeps 16 ps
# for at least 5 ps at sign-off
ENGINE_HOLD_MARGIN := 16
ENGINE_HOLD_SETTINGS := $(ENGINE_HOLD_MARGIN) $(ENGINE_SETUP_MARGIN)
