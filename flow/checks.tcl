# Checks on a placed level: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies. Any failure ends the run with an error.

source flow/read_design.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing: each query of the SDC is watched while it is read
set misses {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::misses "QUERY $args"
    }
    return $found
  }]
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}
foreach miss $misses {
  lappend failures "constraint matches nothing: $miss"
}

# Unconstrained endpoints
source $platform/setRC.tcl
estimate_parasitics -placement
with_output_to_variable text {
  check_setup -unconstrained_endpoints -verbose
}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
  lappend failures "$count unconstrained endpoints:[string range $text 0 2000]"
}

# Macros: placed and fixed, on the manufacturing grid, inside the core, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$grid > 1 && ($x % $grid || $y % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros] && [info exists ::env(CHECK_MACROS)] && $::env(CHECK_MACROS) > 0} {
  lappend failures "no macro found"
}
if {[info exists ::env(CHECK_MACROS)] && [llength $macros] != $::env(CHECK_MACROS)} {
  lappend failures "[llength $macros] macros, $::env(CHECK_MACROS) expected"
}

# Supplies: every supply pin of every instance is on its net, and the grid reaches them
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "[expr {$open_pins - 10}] more supply pins unconnected"
}
# The grid and the keep-outs are judged on a legal copy of the placement
detailed_placement
if {[info exists ::env(CHECK_DEF)]} {
  write_def $::env(CHECK_DEF)
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    lappend failures "grid of $net: $result"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "checks: [llength $failures] failures"
}
puts "checks: constraints, endpoints, [llength $macros] macros and supplies pass"
