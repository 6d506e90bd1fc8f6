# Metal-only change on a routed level, in a scratch session from its DEF: the edits connect spare
# cells and tie pins, every net that they leave alone is held as special wiring, and only the
# changed nets are routed. The changed nets' wiring is then spliced into the routed DEF.

source flow/read_design.tcl
read_def $::env(BASE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Edits
set changed {}
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc eco_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst_name has no pin $pin"
  }
  return $iterm
}
proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
    $iterm disconnect
  }
}
proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal_eco: $inst_name/$pin is still on [[$iterm getNet] getName]"
  }
  $iterm connect [eco_net $net_name]
  dict set ::changed $net_name 1
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins_before {}
set edit_lines [split [read [open $::env(EDITS)]] \n]
foreach line $edit_lines {
  if {[regexp {^eco_(dis)?connect} $line]} {
    set iterm [eco_iterm [lindex $line 1] [lindex $line 2]]
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $pins_before [$net getName]]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
    if {[llength $line] > 3 && [$::block findNet [lindex $line 3]] ne "NULL" && ![dict exists $pins_before [lindex $line 3]]} {
      dict set pins_before [lindex $line 3] [net_pins [$::block findNet [lindex $line 3]]]
    }
  }
}
source $::env(EDITS)
puts "metal_eco: [dict size $changed] changed nets: [join [dict keys $changed] {, }]"

# Pins that the router found shut in on an earlier try (ECO_AVOID, INSTANCE/PIN)
set avoided {}
if {[info exists ::env(ECO_AVOID)]} {
  set avoided [split [string trim $::env(ECO_AVOID)]]
}

# A net that only gains pins keeps its wires. In this session its new pins and the old pin nearest to
# them form a branch net of their own, which is routed and later joined to it.
set branches {}
set anchors {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {![dict exists $pins_before $name] || [$net getWire] eq "NULL"} {
    continue
  }
  set before [dict get $pins_before $name]
  set after [net_pins $net]
  set added [lmap pin $after {expr {[lsearch -exact $before $pin] < 0 ? $pin : [continue]}}]
  set lost [lmap pin $before {expr {[lsearch -exact $after $pin] < 0 ? $pin : [continue]}}]
  if {[llength $lost] || ![llength $added]} {
    continue
  }
  set x 0
  set y 0
  foreach pin $added {
    lassign [[[eco_iterm {*}$pin] getInst] getLocation] px py
    set x [expr {$x + $px / double([llength $added])}]
    set y [expr {$y + $py / double([llength $added])}]
  }
  set anchor ""
  set anchor_distance ""
  foreach pin $before {
    if {[lsearch -exact $avoided [join $pin /]] >= 0} {
      continue
    }
    set iterm [eco_iterm {*}$pin]
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$anchor_distance eq "" || $distance < $anchor_distance} {
      set anchor $pin
      set anchor_distance $distance
    }
  }
  if {$anchor eq ""} {
    error "metal_eco: every pin of $name is avoided, so no branch can grow it, and routed anew it would lose its wires"
  }
  set branch [odb::dbNet_create $block "${name}__branch"]
  foreach pin [concat [list $anchor] $added] {
    set iterm [eco_iterm {*}$pin]
    $iterm disconnect
    $iterm connect $branch
  }
  dict unset changed $name
  dict set changed [$branch getName] 1
  dict set branches [$branch getName] $name
  dict set anchors [$branch getName] [join $anchor /]
  puts "metal_eco: branch of $name from [join $anchor /]"
}
puts "metal_eco: [dict size $branches] nets grow by a branch: [join [dict values $branches] {, }]"

# Held nets: their wires become special boxes of the same shapes, which the router leaves alone. A net
# with a shut-in pin that is no branch's anchor keeps its wires as they are instead, which the router
# loads as they stand.
set unheld {}
foreach pin $avoided {
  set slash [string last / $pin]
  set net [[eco_iterm [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]] getNet]
  if {$net ne "NULL" && ![dict exists $changed [$net getName]] && [lsearch -exact [dict values $branches] [$net getName]] < 0} {
    lappend unheld [$net getName]
  }
}
set held 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || [lsearch -exact $unheld [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "metal_eco: $held nets held as special wiring, [llength $unheld] left as they are: [join $unheld {, }]"

# The changed nets and the branches, routed from nothing on the fewest layers
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
lassign [split $::env(ECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(REPORTS)/metal_eco_drc.rpt -verbose 1

# Violations left on the changed nets, but for those between a branch and its own net, which become one
# net again (the spliced layout is checked whole). A branch in one of them names its anchor, which the
# next try avoids.
set left 0
set blamed {}
set file [open $::env(REPORTS)/metal_eco_drc.rpt]
set text [read $file]
close $file
foreach violation [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*} $text] {
  set nets [lmap source [regexp -all -inline {net:\S+} $violation] {string range $source 4 end}]
  set ours [lmap net $nets {expr {[dict exists $changed $net] ? $net : [continue]}}]
  if {![llength $ours]} {
    continue
  }
  if {[llength $nets] == 2 &&
      ([lindex $nets 0] eq "[lindex $nets 1]__branch" || [lindex $nets 1] eq "[lindex $nets 0]__branch")} {
    continue
  }
  incr left
  foreach net $ours {
    if {[dict exists $anchors $net]} {
      lappend blamed [dict get $anchors $net]
    }
  }
}
set file [open $::env(REPORTS)/metal_eco_blame.txt w]
puts $file [join [lsort -unique $blamed] \n]
close $file
if {$left} {
  error "metal_eco: $left violations on the changed nets, branches from [join [lsort -unique $blamed] {, }]"
}

# Only the changed nets are of use from this session
set file [open $::env(CHANGED_NETS) w]
foreach name [dict keys $changed] {
  if {[dict exists $branches $name]} {
    puts $file "$name [dict get $branches $name]"
  } else {
    puts $file $name
  }
}
close $file
write_def $::env(RESULT_DEF)
