# Late changes with laypnr, sourced by the late-change script through ECO_HOOKS

# update_layout takes the changed netlist into the routed database. Cells and wires that still serve
# stay; new cells are placed and routed globally, and nothing else is repaired.
proc eco_take_netlist {netlist sdc} {
  update_layout -skip_repair -sdc $sdc $netlist
}
