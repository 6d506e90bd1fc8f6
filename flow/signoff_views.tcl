# Timing view of a routed level at one corner, in a session of its own, from the sign-off's extraction
# of that corner and from constraints without the input driver, so that the level above does not
# count it twice. Every net of the level must take the extraction's parasitics.

source flow/read_design.tcl
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation -report_unannotated
write_timing_model -library_name $::env(VIEW_CELL)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
