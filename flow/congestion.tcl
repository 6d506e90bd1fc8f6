# Congestion estimate of a placed level: a global route that is kept only for its report

source flow/read_design.tcl
read_db $::env(CONGESTION_ODB)
source $platform/setRC.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
