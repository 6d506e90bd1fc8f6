# Flat timing of a level and the blocks inside it, one mode and one corner a session

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The SDC's port budgets take the mean register latency once the tree is built
set tree [expr {$::env(FLAT_TREE) eq "1"}]
set ::clock_tree_built $tree
read_sdc $::env(FLAT_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Parasitics, the top's own and one file per block instance
read_spef $::env(FLAT_SPEF)
set blocks {}
foreach {instance spef} $::env(FLAT_BLOCKS) {
  if {![llength [get_cells -quiet $instance]]} {
    error "flat_timing: no instance $instance"
  }
  read_spef -path $instance $spef
  lappend blocks $instance
}

# Figures for the driver, one per line, and reports beside them
set report_dir $::env(FLAT_REPORTS)
set result [open $::env(FLAT_RESULT) w]
proc figure {name value} {
  puts $::result "flat_timing $name $value"
}
proc number {text} {
  if {![regexp {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "flat_timing: no number in '$text'"
  }
  return $value
}

# A driver without a load has no net to extract, and a tie cell's constant needs no parasitics,
# so only the other loaded drivers count
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {^\s*Found \d+ unannotated drivers} $annotation]} {
  error "flat_timing: cannot read the annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] && [string match TIE* [get_property [get_property $pins instance] ref_name]]} {
    continue
  }
  set object [expr {[llength $pins] ? $pins : [get_ports -quiet $name]}]
  if {![llength $object]} {
    error "flat_timing: no pin or port $name"
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    continue
  }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$ends > 1} {
    lappend unannotated $name
  }
}
figure unannotated [llength $unannotated]
set handle [open $report_dir/unannotated.txt w]
puts $handle [join $unannotated "\n"]
close $handle

with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints -verbose
}
# The text may hold the timer's own warnings too, so only a mention of endpoints without a count is an error
set count 0
if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> count]
    && [string match -nocase "*unconstrained*" $unconstrained]} {
  error "flat_timing: cannot read the unconstrained endpoints"
}
figure unconstrained $count
set handle [open $report_dir/unconstrained.txt w]
puts $handle $unconstrained
close $handle

# Slack of every check, then of the paths that cross a block's pins
foreach {side option} {setup -max hold -min} {
  with_output_to_variable text {
    report_worst_slack $option -digits 2
  }
  figure ${side}_wns [number $text]
  with_output_to_variable text {
    report_tns $option -digits 2
  }
  figure ${side}_tns [number $text]
}
if {[llength $blocks]} {
  set boundary {}
  foreach instance $blocks {
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] in {input output}} {
        lappend boundary $pin
      }
    }
  }
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      figure ${side}_boundary [get_property [lindex $ends 0] slack]
    } else {
      figure ${side}_boundary none
    }
  }
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/hold_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/setup_ends.txt
report_checks -path_delay min -group_path_count 200 -format end > $report_dir/hold_ends.txt

if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "1"} {
  source scripts/clock_report.tcl
}
figure done 1
close $result
