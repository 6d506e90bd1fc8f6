# Constant pins of the memories (the banks' write masks) get one tie cell per memory and value,
# placed at the mouth of the memory's pin channel and kept as it is. Left to repair, each of the
# 320 pins got a tie cell of its own at the ends of the channels, whose wires crowded M6 there.

set tie_masters [list 1 [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] 0 [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]]

# Constant that drives a net, through buffers, or "" for none
proc net_constant {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match TIEHI* $master]} {
      return 1
    }
    if {[string match TIELO* $master]} {
      return 0
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set tied 0
set ties 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set value [net_constant [$iterm getNet]]
    if {$value ne ""} {
      dict lappend groups $value $iterm
    }
  }
  dict for {value iterms} $groups {
    set name "[$inst getName]_tie$value"
    set tie [odb::dbInst_create $block [dict get $tie_masters $value] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [lindex [$tie getITerms] [lsearch -exact [lmap i [$tie getITerms] {[$i getMTerm] getName}] [expr {$value ? "H" : "L"}]]] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      incr tied
    }
    # At the bottom end of the pin edge
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    $tie setLocation $pin_x [expr {[$box yMin] - 540}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties
  }
}

# Ties and buffers left without loads
source flow/sweep.tcl
set removed [sweep_idle $block]
puts "macro_ties: $tied memory pins on $ties tie cells, $removed idle cells removed"
