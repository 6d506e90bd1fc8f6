# Late changes with laypnr, sourced by the late-change script through ECO_HOOKS

# update_layout takes the changed netlist into the routed database. Cells and wires that still serve
# stay; new cells are placed and routed globally, and nothing else is repaired.
proc eco_take_netlist {netlist sdc} {
  update_layout -skip_repair -sdc $sdc $netlist
}

# The router's own rule check of a routed layout, with nothing routed: the number of violations
proc eco_check_routing {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
