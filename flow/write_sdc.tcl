# Constraints of one mode as the routed level resolves them, for the level above

source flow/read_design.tcl
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_sdc -no_timestamp $::env(VIEW_SDC)
