# Global route, judged for overflow and timing before detailed routing starts

source flow/read_design.tcl
read_db $::env(HOLD_ODB)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
file delete -force $reports/groute_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/groute_congestion.rpt -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} > $reports/groute_paths.txt
report_checks -path_delay min -corner fast -group_path_count 30 -format full_clock_expanded > $reports/groute_hold_paths.txt
report_worst_slack -max > $reports/groute_slack.txt
report_tns >> $reports/groute_slack.txt
report_worst_slack -min >> $reports/groute_slack.txt
write_guides $reports/groute.guide
write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)

# Detailed routing starts only where every gcell edge keeps a free track and timing is within reach.
# An edge over the adjusted capacity that still has real tracks is counted, and left to the router.
set adjusted 0
set overflow 0
if {[file exists $reports/groute_congestion.rpt]} {
  set report [open $reports/groute_congestion.rpt]
  foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
    incr adjusted
    if {$usage > floor($capacity / (1.0 - $::env(ROUTE_ADJUSTMENT)))} {
      incr overflow
    }
  }
  close $report
}
set slack [sta::worst_slack -max]
puts "global_route: $adjusted edges over the adjusted capacity, $overflow without a free track, worst slack [format %.1f $slack] ps"
if {$overflow > 0} {
  error "global_route: $overflow edges without a free track, see $reports/groute_congestion.rpt"
}
if {$slack < -$::env(ROUTE_SLACK_FLOOR)} {
  error "global_route: worst slack [format %.1f $slack] ps is too far from the clock for detailed routing"
}
