# Global placement, scan chains stitched by location, then global placement again

source flow/read_design.tcl
read_db $::env(FLOORPLAN_ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# A first placement gives the flops places for the chains, and the spare islands their logic area
global_placement -density $::env(PLACE_DENSITY)
source $::env(FLOORPLAN_PLAN)
source flow/spares.tcl
set scan_chains [lmap chain $::env(SCAN_CHAINS) {split $chain :}]
if {[info exists ::env(SYNC_PATTERN)]} {
  set sync_pattern $::env(SYNC_PATTERN)
}
source flow/scan_stitch.tcl
global_connect

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -incremental

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS)/global_slack.txt
report_tns >> $::env(REPORTS)/global_slack.txt
write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)
