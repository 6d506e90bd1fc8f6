# Timing view of the placed lane at one corner, in a session of its own, from constraints
# without the input driver so that the engine does not count it twice

source flow/read_design.tcl
read_db $::env(VIEW_ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name pwt_lane_$::env(VIEW_CORNER) -cell_name pwt_lane $::env(VIEW_LIB)
