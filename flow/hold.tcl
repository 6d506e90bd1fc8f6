# Hold repair with the slow and fast corners loaded, in every mode

source flow/read_design.tcl
read_db $::env(CTS_ODB)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1

# Shift mode first: its case analysis opens the scan paths, which the functional mode leaves untimed.
# The functional mode comes last, so that the session ends in the mode that the reports show.
foreach sdc $::env(MODE_SDCS) {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_options
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay min -corner fast -group_path_count 30 -format full_clock_expanded > $reports/hold_paths.txt
report_checks -path_delay max -corner slow -group_path_count 30 -format full_clock_expanded > $reports/hold_setup_paths.txt
report_worst_slack -max > $reports/hold_slack.txt
report_tns >> $reports/hold_slack.txt
report_worst_slack -min >> $reports/hold_slack.txt
report_design_area > $reports/hold_area.txt
write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
