# Timing repair on the routed database with extracted parasitics, then incremental routing

source flow/read_design.tcl
read_db $::env(ROUTE_ODB)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(REPORTS)
set ::clock_tree_built 1

# Parasitics of the routed wires
set parasitics $reports/eco_before.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $parasitics

# Repairs in every mode, the functional mode last. Setup is repaired where hold buffers took its slack.
global_route -start_incremental
foreach sdc $::env(MODE_SDCS) {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $parasitics
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_options
}
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco_drc.rpt -verbose 1

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
