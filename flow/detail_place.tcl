# Electrical and setup repair, then legal placement

source flow/read_design.tcl
read_db $::env(GLOBAL_ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Every switching port gets a buffer of its own
buffer_ports

# The test controls are constant by case analysis, and the electrical repair leaves such nets as they
# are. It runs with them free, so that scan_en and test_mode get buffer trees like any other net.
unset_case_analysis [get_ports -quiet {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC)
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_ends.txt
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_design_area > $reports/place_area.txt
write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
