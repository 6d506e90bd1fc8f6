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

# Hold: at FF the sign-off reads the grade's engine well below the flow: 9.8 ps on engine-1g2-02 (+2.1
# against +11.9 ps, into a lane) and 11.3 ps on engine-1g2-03 with a 16 ps margin (+4.7 against +16.0 ps,
# between two broadcast columns). On that path the layout tool gives +19.1 ps with the flow's own
# extraction and +4.6 ps with the sign-off's, a capture clock 11 ps later. Release 1.1 had a gap of 6.2 ps.
# The flow keeps 24 ps, for at least 5 ps at sign-off with the largest gap seen, 14.5 ps, and 4.5 ps to spare.
ENGINE_HOLD_MARGIN := 24
ENGINE_HOLD_SETTINGS := $(ENGINE_HOLD_MARGIN) $(ENGINE_SETUP_MARGIN)
