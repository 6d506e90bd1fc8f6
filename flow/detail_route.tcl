# Detailed route on the guides of the global route

source flow/read_design.tcl
read_db $::env(GROUTE_ODB)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
read_guides $reports/groute.guide

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
