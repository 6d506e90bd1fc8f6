# pwt_lane settings of the 1.2 GHz grade, read after pwt_lane.mk, whose settings hold where this file is silent

CLK_PERIOD_PS := 833

# Synthesis at 833 ps: its netlist fits the outline at 46.3% (floorplan document, 1.2 GHz grade)
LANE_SDC := constraints/pwt_lane_1g2.func.sdc

# Floorplan: the outline of the 1.1 GHz grade is an input, not derived from the netlist
export LANE_OUTLINE := 185.76 123.93
LANE_FLOORPLAN_SETTINGS += $(LANE_OUTLINE)

# Grid: M5 straps at 4.32 um instead of 5.4 um, so that the lane keeps within its 1.0% share of the drop at
# the grade's power with margin (floorplan document, power grid of the 1.2 GHz grade)
export LANE_M5_PITCH := 4.32
LANE_FLOORPLAN_SETTINGS += $(LANE_M5_PITCH)
