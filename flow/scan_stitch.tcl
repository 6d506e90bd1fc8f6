# Scan chains stitched by location, one clock domain to a chain
#
# scan_chains holds one entry per chain: {clock_port scan_in_bit scan_out_bit}.
# Chains of one clock share its flops in equal parts: the flops are cut into
# vertical strips, one a chain, so that the scan wires stay short.

set db [ord::get_db]
set block [ord::get_db_block]
set row_pitch [expr {round(10.0 * [$block getDbUnitsPerMicron])}]

# Clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isInputSignal] && [$mterm getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

# The port's own net; an output that shares a net with another port gets a net of its own
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net NULL
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Flops of a strip in rows of row_pitch, upwards or downwards, turning at each row's end
proc walk {members downwards} {
  set rows {}
  foreach member $members {
    dict lappend rows [expr {[lindex $member 1] / $::row_pitch}] $member
  }
  set order [lsort -integer [dict keys $rows]]
  if {$downwards} {
    set order [lreverse $order]
  }
  set walked {}
  set turn 0
  foreach row $order {
    set line [lsort -integer -index 0 [dict get $rows $row]]
    if {$turn} {
      set line [lreverse $line]
    }
    lappend walked {*}$line
    set turn [expr {!$turn}]
  }
  return $walked
}

# Scan flops by clock
array set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan_stitch: no clock port reaches [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $x $y $inst]
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set report {}
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]] {
  set chains [lsearch -all -inline -index 0 $scan_chains $clock]
  if {![info exists flops($clock)]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set members [lsort -integer -index 0 $flops($clock)]
  set count [llength $members]
  set parts [llength $chains]

  for {set part 0} {$part < $parts} {incr part} {
    lassign [lindex $chains $part] - scan_in scan_out
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set strip [lrange $members $first $last]

    # The strip's west half is walked up in rows that turn at the ends and its east half down,
    # so that the chain starts and ends near the port edge
    set half [expr {[llength $strip] / 2}]
    set ordered [concat [walk [lrange $strip 0 [expr {$half - 1}]] 0] [walk [lrange $strip $half end] 1]]

    # A chain must not end on the first stage of a synchronizer
    if {[info exists sync_pattern]} {
      set end [expr {[llength $ordered] - 1}]
      while {$end > 0 && [regexp $sync_pattern [[lindex $ordered $end 2] getName]]} {
        incr end -1
      }
      set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
    }

    set previous [port_net $scan_in]
    foreach member $ordered {
      set inst [lindex $member 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The scan output takes the chain's end through a buffer, in place of its tie
    set output [port_net $scan_out]
    foreach iterm [$output getITerms] {
      $iterm disconnect
    }
    set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$part\_$clock"]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $output
    lassign [[lindex $ordered end 2] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend report "$clock chain $part: [llength $ordered] flops, $scan_in to $scan_out"
  }
}
puts "scan_stitch: [join $report {; }]"

# The ties and buffers that drove the scan outputs
source flow/sweep.tcl
puts "scan_stitch: [sweep_idle $block] idle ties and buffers removed"
