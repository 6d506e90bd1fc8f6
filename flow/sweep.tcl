# Ties and buffers without a load, removed until none is left. Dont_touch cells (spares, the
# revision-ID pairs, the memories' ties) stay.

proc sweep_idle {block} {
  set removed 0
  for {set pass 0} {$pass < 16} {incr pass} {
    set idle {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || (![string match TIE* $master] && ![string match BUF* $master])} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            set used 1
          }
        }
      }
      if {!$used} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} {
      break
    }
    foreach inst $idle {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          $iterm disconnect
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}
