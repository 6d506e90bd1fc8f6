# Clock latency and skew at the register clock pins, by level, sourced by flat_timing.tcl

# The top's own registers form one group, and each block instance another
proc register_group {name} {
  foreach instance $::blocks {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return $::env(FLAT_TOP)
}

# Memories and clock gates are not sinks of the tree, so they are left out. The memories' Liberty
# marks them as memories, not as macros, so both properties are read.
# A register on the net of a clock port has no tree in front of it.
set untreed 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set edge [lindex [$clock waveform] 0]
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_ports -quiet -of_objects $net]]} {
      incr untreed
    }
    set group [register_group [get_full_name $cell]]
    dict lappend late $group [expr {[get_property $pin arrival_max_rise] - $edge}]
    dict lappend early $group [expr {[get_property $pin arrival_min_rise] - $edge}]
  }
  set everything_late {}
  set everything_early {}
  dict for {group values} $late {
    set lows [dict get $early $group]
    lappend everything_late {*}$values
    lappend everything_early {*}$lows
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set high [tcl::mathfunc::max {*}$values]
    set low [tcl::mathfunc::min {*}$values]
    figure "clock $group $clock_name" [format "%d %.2f %.2f %.2f %.2f" [llength $values] \
      [tcl::mathfunc::min {*}$lows] $low $mean $high]
  }
  if {[dict size $late] > 1} {
    set mean [expr {[tcl::mathop::+ {*}$everything_late] / [llength $everything_late]}]
    figure "clock all $clock_name" [format "%d %.2f %.2f %.2f %.2f" [llength $everything_late] \
      [tcl::mathfunc::min {*}$everything_early] [tcl::mathfunc::min {*}$everything_late] $mean \
      [tcl::mathfunc::max {*}$everything_late]]
  }
}

# Skew between registers that share a path, with OCV and pessimism removal, as timing sees it
report_clock_skew -setup -digits 2 > $report_dir/clock_skew.txt
report_clock_latency -digits 2 > $report_dir/clock_latency.txt

figure clock_untreed $untreed
