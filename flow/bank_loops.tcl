# Read-add-write loops of the four target-sum banks on a routed lane, one path each

source flow/read_design.tcl
read_db $::env(LOOP_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LOOP_SPEF)

set report $::env(LOOP_REPORT)
file delete -force $report
foreach bank {0 1 2 3} {
  set macro u_bank$bank.u_bank.u_macro
  report_checks -path_delay max -from [get_pins $macro/rclk] -to [get_pins $macro/wdata_in*] \
    -fields {input_pins} -digits 1 >> $report
}
