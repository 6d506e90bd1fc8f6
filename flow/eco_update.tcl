# Late change on a routed level: the changed netlist goes into the frozen database, and its new cells
# are placed and routed. The routed repair, with extracted parasitics, and the fill follow as in the
# base flow.

source flow/read_design.tcl
source $::env(ECO_HOOKS)
read_db $::env(BASE_ODB)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(REPORTS)
set ::clock_tree_built 1
remove_fillers

# The changed netlist, timed in the functional mode: cells that still serve keep their places and
# wires, and the new ones are placed and routed globally without repairs elsewhere
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A revision moves its version bits to the other tie of their pairs, so the bit nets are let go for
# the update and held again after it. The ties stay dont_touch, which keeps the unloaded one of each
# pair.
set block [ord::get_db_block]
proc revision_ties {block} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && [string match *u_revision* [$inst getName]]} {
      lappend ties $inst
    }
  }
  return $ties
}
foreach inst [revision_ties $block] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
eco_take_netlist $::env(ECO_NETLIST) $::env(SDC)
foreach inst [revision_ties $block] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      $net setDoNotTouch 1
    }
  }
}

global_connect

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/update_drc.rpt -verbose 1

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
