# Flat timing of a level and the blocks inside it, one mode and one corner a session

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Figures found before the result file is open
set ::early_figures {}
proc figure_later {line} {
  lappend ::early_figures $line
}

# Parasitics first, the top's own and one file per block instance, so that the SDC's port budgets
# see the extracted clock tree
read_spef $::env(FLAT_SPEF)
set blocks {}
foreach {instance spef} $::env(FLAT_BLOCKS) {
  if {![llength [get_cells -quiet $instance]]} {
    error "flat_timing: no instance $instance"
  }
  read_spef -path $instance $spef
  lappend blocks $instance
}

# The register of the top's own whose clock arrival, midway between early and late, is nearest to
# their mean; the blocks' registers, memories and clock gates left out
proc top_reference {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set name [get_full_name $cell]
    set inside 0
    foreach instance $::blocks {
      if {[string first "$instance/" $name] == 0} {
        set inside 1
      }
    }
    if {$inside || [get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    lappend found [list [get_full_name $pin] [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]]
  }
  if {![llength $found]} {
    error "flat_timing: no register of the top's own on [get_name $clock]"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $found {lindex $item 1}]] / [llength $found]}]
  set best [lindex [lsort -real -index 1 [lmap item $found {list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]}]] 0 0]
  return $best
}

# The SDC's port budgets take the mean register latency once the tree is built. Flat, the blocks'
# registers would join that mean, so the top's SDC is read twice: once for its clocks, then with the
# top's own reference register for each clock, where its sign-off, which sees the blocks as macros,
# counts the budgets from
set tree [expr {$::env(FLAT_TREE) eq "1"}]
set ::clock_tree_built $tree
read_sdc $::env(FLAT_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
  if {[llength $blocks]} {
    set ::flat_port_reference {}
    foreach clock [all_clocks] {
      dict set ::flat_port_reference [get_name $clock] [top_reference $clock]
    }
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
    dict for {clock pin} $::flat_port_reference {
      figure_later "reference_$clock $pin"
    }
  }
}

# Figures for the driver, one per line, and reports beside them
set report_dir $::env(FLAT_REPORTS)
set result [open $::env(FLAT_RESULT) w]
proc figure {name value} {
  puts $::result "flat_timing $name $value"
}
foreach line $::early_figures {
  puts $result "flat_timing $line"
}
foreach clock [all_clocks] {
  figure period_[get_name $clock] [get_property $clock period]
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
