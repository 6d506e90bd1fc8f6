# Timing of the paths through the cells that a metal-only change connects, at both corners, from the
# final database and its parasitics

source flow/read_design.tcl
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
set block [ord::get_db_block]

# Cells on the changed nets: the spares and registers that the edits touch
set changed_cells {}
set file [open $::env(EDITS)]
foreach line [split [read $file] \n] {
  if {[regexp {^eco_(dis)?connect} $line]} {
    set inst [$block findInst [lindex $line 1]]
    if {$inst ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
      dict set changed_cells [$inst getName] 1
    }
  }
}
close $file

set result $::env(RESULT)
close [open $result w]
foreach sdc $::env(MODE_SDCS) {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set mode [lindex [split [file tail $sdc] .] 1]
  foreach name [dict keys $changed_cells] {
    set pins [get_pins -quiet "$name/*"]
    foreach {corner delay} {fast min slow max} {
      set file [open $result a]
      puts $file "\n$mode, $corner corner, $delay, through $name"
      close $file
      report_checks -through $pins -path_delay $delay -corner $corner -format end >> $result
    }
  }
}
