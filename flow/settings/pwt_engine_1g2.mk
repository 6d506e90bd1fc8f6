# pwt_engine settings of the 1.2 GHz grade, read after pwt_engine.mk, whose settings hold where this file is silent

ENGINE_SDC := constraints/pwt_engine_1g2.func.sdc

# Floorplan: the outline and the lanes' places of the 1.1 GHz grade are inputs (lower row, upper row,
# then the three columns from the west)
export ENGINE_OUTLINE := 594.0 282.69
export ENGINE_LANE_PLACES := 1.094 157.696 6.48 203.904 401.328
ENGINE_FLOORPLAN_SETTINGS += $(ENGINE_OUTLINE) $(ENGINE_LANE_PLACES)
