# Final database, netlist, parasitics and reports of a level after a metal-only change, read from
# the spliced DEF

source flow/read_design.tcl
source $::env(ECO_HOOKS)
read_def $::env(SPLICED_DEF)
source $platform/setRC.tcl
set reports $::env(REPORTS)

# The spliced wires must meet the rules with their held neighbours
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set violations [eco_check_routing $reports/metal_check_drc.rpt]
puts "metal_finish: $violations routing violations"
if {$violations != 0} {
  error "metal_finish: $violations routing violations in the spliced layout"
}

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULT_NETLIST)

# Parasitics of the routed wires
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
