# Clock tree from the clock pin, then setup repair against the budgets of the built tree

source flow/read_design.tcl
read_db $::env(PLACE_ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# The platform prices clock wires at 51 ohm/um, the tree will run on M5 at 19
set_wire_rc -clock -layer M5

# Memory clock pins
# The tree builder would give the memories a macro tree of their own, clocked well apart from the
# flops, so they stay off the clock while the register tree is built and then get a leaf of their own.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(CLOCK_MEMORIES) [[$inst getMaster] getName]] < 0} {
    continue
  }
  set iterms {}
  foreach pin [get_pins -quiet [$inst getName]/*] {
    if {[get_property $pin is_clock]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend iterms $iterm
      set net [$iterm getNet]
      $iterm disconnect
    }
  }
  if {[llength $iterms]} {
    lappend memory_clocks [list $inst $net $iterms]
  }
}
puts "clock_tree: clock pins of [llength $memory_clocks] memories held off the tree"

# Hardened blocks' clock pins
# On the register tree the blocks' pins end up at the depth of its leaves, and the registers then wait
# for the blocks' own insertion delay on top of that. The blocks get a trunk of their own from the
# clock port instead, built once the register tree stands.
set trunk_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(CLOCK_TRUNK_BLOCKS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach pin [get_pins -quiet [$inst getName]/*] {
    if {[get_property $pin is_clock]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend trunk_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock_tree: clock pins of [llength $trunk_pins] blocks held off the tree"

set_cts_config -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE)
clock_tree_synthesis -max_skew $::env(CLOCK_MAX_SKEW) -apply_ndr none

# Leaf buffers under a net, through buffers only, so that no clock gate is crossed
proc leaves_under {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set registers 0
      foreach load [$output getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $inst
      } else {
        lappend pending $output
      }
    }
  }
  return $leaves
}

# Each memory gets a buffer of its own beside its clock pins, driven from the net above the register
# leaf nearest to them, so that it sits at the depth of the register leaves
set memory_master [[ord::get_db] findMaster $::env(CLOCK_MEMORY_BUFFER)]
set memory_buffers {}
foreach entry $memory_clocks {
  lassign $entry inst net iterms
  lassign [[lindex $iterms 0] getAvgXY] - x y
  set nearest ""
  set nearest_distance 1e30
  foreach leaf [leaves_under $net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "clock_tree: no register leaf under [$net getName] for [$inst getName]"
  }
  set name "clkbuf_memory_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]"
  set buffer [odb::dbInst_create $block $memory_master $name]
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf_net
  foreach iterm $iterms {
    $iterm connect $leaf_net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend memory_buffers [list $buffer [lindex $iterms 0]]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memory clock pins lie at the far end of their pin channels, so the wire to them comes late. A memory
# buffer moves one level up the tree while that brings the memory nearer the registers' mean arrival.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach entry $memory_buffers {
  lassign $entry buffer memory_pin
  set memory_pin_name "[[$memory_pin getInst] getName]/[[$memory_pin getMTerm] getName]"
  for {set step 0} {$step < 3} {incr step} {
    set late [expr {[get_property [get_pins $memory_pin_name] arrival_max_rise] - $register_mean}]
    set input [[$buffer findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set level [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    if {$late < $level / 2} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
  }
  puts "clock_tree: [[$memory_pin getInst] getName] [format %+.1f $late] ps from the registers' mean"
}

# Trunk to the blocks
if {[llength $trunk_pins]} {
  source flow/clock_trunk.tcl
}

# Spare flops are on the tree now, and stay as they are from here on
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "clock_tree: $spare_flops spare flops set dont_touch"

# Port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set reports $::env(REPORTS)
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 30 -format full_clock_expanded > $reports/cts_hold_paths.txt
report_worst_slack -max > $reports/cts_slack.txt
report_tns >> $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_design_area > $reports/cts_area.txt
write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
