# Fill, then the final database, netlist, parasitics and reports of a routed level

source flow/read_design.tcl
read_db $::env(ROUTE_ODB)
source $platform/setRC.tcl
set reports $::env(REPORTS)

# Every row is filled, the taps stay
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULT_NETLIST)

# Parasitics of the routed wires, one set for every corner since the kit has one
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULT_SPEF)
read_spef $::env(RESULT_SPEF)

# Timing of every mode at both corners
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDCS) {
  set mode [lindex [split [file tail $sdc] .] 1]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/final_${mode}_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/final_${mode}_hold_paths.txt
  report_worst_slack -max > $reports/final_${mode}_slack.txt
  report_tns >> $reports/final_${mode}_slack.txt
  report_worst_slack -min >> $reports/final_${mode}_slack.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.txt
}
report_design_area > $reports/final_area.txt
