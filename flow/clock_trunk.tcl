# Clock trunk to hardened blocks, after the register tree: sourced by clock_tree.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_net [[$block findBTerm $::env(CLOCK_TRUNK_PORT)] getNet]

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Taps: one for each column of blocks, midway between the clock pins of the column
set columns [dict create]
foreach iterm $trunk_pins {
  lassign [$iterm getAvgXY] - x y
  dict lappend columns [expr {round($x / (5.0 * $dbu))}] [list $iterm $x $y]
}
set taps {}
dict for {key pins} $columns {
  set tap_x [mean [lmap pin $pins {lindex $pin 1}]]
  set tap_y [mean [lmap pin $pins {lindex $pin 2}]]
  lappend taps [list $tap_x $tap_y [lmap pin $pins {lindex $pin 0}]]
}
set root_x [mean [lmap tap $taps {lindex $tap 0}]]
set root_y [mean [lmap tap $taps {lindex $tap 1}]]
puts [format "clock_trunk: %d taps, root at (%.2f, %.2f) um" [llength $taps] [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]]

# The register tree's first buffers start at the root point too, so that the port's wire is common to
# registers and blocks
set tree_tops {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($root_x - $width / 2)}] [expr {round($root_y)}]
    lappend tree_tops $inst
  }
}
puts "clock_trunk: register tree from [join [lmap inst $tree_tops {$inst getName}] {, }]"

# Trunk: a root buffer, then the same number of stages to every tap, evenly spaced along the way
set db [ord::get_db]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set trunk_root [clock_buffer clktrunk_root $trunk_master $root_x $root_y $port_net]
set segment [expr {$::env(CLOCK_TRUNK_SEGMENT) * $dbu}]
set stages 1
foreach tap $taps {
  lassign $tap tap_x tap_y
  set distance [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
  set stages [expr {max($stages, int(ceil($distance / $segment)))}]
}
set tap_index 0
set first_stages {}
set tap_nets {}
foreach tap $taps {
  lassign $tap tap_x tap_y pins
  set net [output_net $trunk_root]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$root_x + ($tap_x - $root_x) * $stage / double($stages)}]
    set y [expr {$root_y + ($tap_y - $root_y) * $stage / double($stages)}]
    set inst [clock_buffer "clktrunk_${tap_index}_$stage" $trunk_master $x $y $net]
    if {$stage == 1} {
      lappend first_stages $inst
    }
    set net [output_net $inst]
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend tap_nets $net
  incr tap_index
}
estimate_parasitics -placement

# Nearer taps come early by the wire of the farther ones: they get delay buffers ahead of their first
# stage while a whole buffer fits in the gap, and then the weaker first stage that brings them closest
# to the latest tap
proc tap_arrivals {tap_nets} {
  set arrivals {}
  foreach net $tap_nets {
    set values {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend values [pin_arrival $iterm]
      }
    }
    lappend arrivals [mean $values]
  }
  return $arrivals
}
set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
set arrivals [tap_arrivals $tap_nets]
set latest [tcl::mathfunc::max {*}$arrivals]
set tap_index 0
foreach inst $first_stages net $tap_nets {
  for {set count 0} {$count < 10} {incr count} {
    set arrival [lindex [tap_arrivals [list $net]] 0]
    set input [$inst findITerm A]
    set delay [clock_buffer "clktrunk_${tap_index}_delay_$count" $delay_master $root_x $root_y [$input getNet]]
    $input disconnect
    $input connect [output_net $delay]
    estimate_parasitics -placement
    if {[lindex [tap_arrivals [list $net]] 0] > $latest + 2.0} {
      $input disconnect
      $input connect [[$delay findITerm A] getNet]
      odb::dbNet_destroy [output_net $delay]
      odb::dbInst_destroy $delay
      estimate_parasitics -placement
      break
    }
  }
  incr tap_index
}
set arrivals [tap_arrivals $tap_nets]
foreach inst $first_stages arrival $arrivals net $tap_nets {
  if {$latest - $arrival < 2.0} {
    continue
  }
  set best [$inst getMaster]
  set best_gap [expr {$latest - $arrival}]
  foreach name $::env(CLOCK_TRUNK_TRIM) {
    $inst swapMaster [$db findMaster $name]
    estimate_parasitics -placement
    set gap [expr {abs($latest - [lindex [tap_arrivals [list $net]] 0])}]
    if {$gap < $best_gap} {
      set best [$inst getMaster]
      set best_gap $gap
    }
  }
  $inst swapMaster $best
}
estimate_parasitics -placement
puts "clock_trunk: taps at [lmap arrival [tap_arrivals $tap_nets] {format %.1f $arrival}] ps"

# Registers against the blocks' registers: each block's registers see the clock its view's insertion
# delay after its pin, and the engine's registers are delayed, one buffer at the root at a time, to
# the same mean arrival; if the blocks come late instead, the trunk is delayed
proc register_mean {} {
  set values {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $::env(CLOCK_TRUNK_CLOCK)]] {
    if {[lsearch -exact $::env(CLOCK_TRUNK_BLOCKS) [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
      continue
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  return [mean $values]
}
set block_latency [exec python3 flow/clock_path.py $::env(CLOCK_BLOCK_VIEW)]
puts "clock_trunk: blocks' registers $block_latency ps after their clock pins"
proc block_register_mean {tap_nets} {
  return [expr {[mean [tap_arrivals $tap_nets]] + $::block_latency}]
}
set last_sign 0
for {set step 0} {$step < 20} {incr step} {
  set early [expr {[block_register_mean $tap_nets] + $::env(CLOCK_BLOCK_OFFSET) - [register_mean]}]
  puts [format "clock_trunk: registers %.1f ps, blocks' registers %.1f ps" [register_mean] [block_register_mean $tap_nets]]
  set sign [expr {$early > 0 ? 1 : -1}]
  if {abs($early) < $::env(CLOCK_BLOCK_TOLERANCE) || $sign == -$last_sign} {
    break
  }
  set last_sign $sign
  # a delay buffer at the root, ahead of the side that comes early
  if {$early > 0} {
    set input_net $port_net
    set late_side {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && ![string match clktrunk_* [[$iterm getInst] getName]]} {
        lappend late_side $iterm
      }
    }
  } else {
    set input_net [[$trunk_root findITerm A] getNet]
    set late_side [list [$trunk_root findITerm A]]
  }
  set name [expr {$early > 0 ? "clkroot_delay_$step" : "clktrunk_delay_$step"}]
  set delay [clock_buffer $name $delay_master $root_x $root_y $input_net]
  foreach iterm $late_side {
    $iterm disconnect
    $iterm connect [output_net $delay]
  }
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      puts [format "clock_trunk: %s at %.1f ps" [[$iterm getInst] getName] [pin_arrival $iterm]]
    }
  }
}
puts [format "clock_trunk: registers %.1f ps, blocks' registers %.1f ps" [register_mean] [block_register_mean $tap_nets]]
