# pwt_lane settings of the 1.2 GHz grade, read after pwt_lane.mk, whose settings hold where this file is silent

CLK_PERIOD_PS := 833

# Synthesis at 833 ps: its netlist fits the outline at 46.3% (floorplan document, 1.2 GHz grade)
LANE_SDC := constraints/pwt_lane_1g2.func.sdc

# Floorplan: the outline of the 1.1 GHz grade is an input, not derived from the netlist
export LANE_OUTLINE := 185.76 123.93
LANE_FLOORPLAN_SETTINGS += $(LANE_OUTLINE)
