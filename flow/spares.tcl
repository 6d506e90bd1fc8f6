# Spare-cell islands and revision-ID pairs, placed after the first global placement
#
# Needs: block, the floorplan plan's island_keepouts, SPARE_ISLAND (masters of one island), SPARE_SHARE
# (spare cells as a share of the logic cells), SPARE_REACH (um), SPARE_CLOCK, REVISION_TIES (the count
# the RTL gives).
# Every cell placed here is FIRM, so later placement works around it, and every gate and tie is
# dont_touch. The spare flop only gets dont_touch once the clock tree stands.

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Keep-outs in database units: the plan's boxes, and the placement blockages (channels, halos, mouths)
set keepouts {}
foreach box $island_keepouts {
  lappend keepouts [lmap value $box {expr {round($value * $dbu)}}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Logic cells of the first placement, outside the keep-outs. A cell that the first placement left over
# a memory or a lane counts 2 um past the nearest edge of it, about where legalization will put it.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc off_blocks {x y} {
  set step [expr {2 * $::dbu}]
  foreach box $::blocks {
    lassign $box x0 y0 x1 y1
    if {![inside $x $y $box]} {
      continue
    }
    set moves [list [list [expr {$x0 - $step}] $y [expr {$x - $x0}]] [list [expr {$x1 + $step}] $y [expr {$x1 - $x}]] \
      [list $x [expr {$y0 - $step}] [expr {$y - $y0}]] [list $x [expr {$y1 + $step}] [expr {$y1 - $y}]]]
    foreach move [lsort -integer -index 2 $moves] {
      lassign $move to_x to_y
      if {[inside $to_x $to_y $::core] && ![in_keepout $to_x $to_y]} {
        return [list $to_x $to_y]
      }
    }
  }
  return [list $x $y]
}
proc in_keepout {x y} {
  foreach box $::keepouts {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  return 0
}
set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [off_blocks [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]] x y
  set kept [expr {![in_keepout $x $y]}]
  foreach box $blocks {
    if {[inside $x $y $box]} {
      set kept 0
    }
  }
  if {$kept} {
    lappend logic [list $x $y]
  }
}
if {![llength $logic]} {
  error "spares: no logic cells"
}

# Logic area: the box of those cells
set xs [lsort -integer [lmap cell $logic {lindex $cell 0}]]
set ys [lsort -integer [lmap cell $logic {lindex $cell 1}]]
set area_x0 [lindex $xs 0]
set area_x1 [lindex $xs end]
set area_y0 [lindex $ys 0]
set area_y1 [lindex $ys end]
set area_width [expr {double($area_x1 - $area_x0)}]
set area_height [expr {double($area_y1 - $area_y0)}]

# Where a tile's island goes: the tile's middle where it is free for logic, else the logic cell nearest
# to it; "" for a tile over a macro or a keep-out without logic
proc tile_target {row column} {
  global area_x0 area_y0 tile_width tile_height tile_members blocks
  set tile_x [expr {$area_x0 + ($column + 0.5) * $tile_width}]
  set tile_y [expr {$area_y0 + ($row + 0.5) * $tile_height}]
  set free [expr {![in_keepout $tile_x $tile_y]}]
  foreach box $blocks {
    if {[inside $tile_x $tile_y $box]} {
      set free 0
    }
  }
  if {$free} {
    return [list [expr {round($tile_x)}] [expr {round($tile_y)}]]
  }
  if {![info exists tile_members($row,$column)]} {
    return ""
  }
  set nearest {}
  set nearest_distance ""
  foreach cell $tile_members($row,$column) {
    set distance [expr {hypot([lindex $cell 0] - $tile_x, [lindex $cell 1] - $tile_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $cell
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Island count from the share, on a grid of nearly square tiles over the logic area. Tiles over
# macros get no island, so the grid is refined until enough tiles are left and each tile's corners
# are within reach of its middle.
set island_size [llength $::env(SPARE_ISLAND)]
set wanted [expr {max(1, round([llength $logic] * $::env(SPARE_SHARE) / $island_size))}]
for {set tiles $wanted} {$tiles < 4 * $wanted} {incr tiles} {
  set rows_of_tiles [expr {max(1, round(sqrt($tiles * $area_height / $area_width)))}]
  set columns_of_tiles [expr {max(1, round(double($tiles) / $rows_of_tiles))}]
  set tile_width [expr {$area_width / $columns_of_tiles}]
  set tile_height [expr {$area_height / $rows_of_tiles}]
  array unset tile_members
  foreach cell $logic {
    lassign $cell x y
    set column [expr {min($columns_of_tiles - 1, int(($x - $area_x0) / $tile_width))}]
    set row [expr {min($rows_of_tiles - 1, int(($y - $area_y0) / $tile_height))}]
    lappend tile_members($row,$column) $cell
  }
  set used_tiles 0
  for {set row 0} {$row < $rows_of_tiles} {incr row} {
    for {set column 0} {$column < $columns_of_tiles} {incr column} {
      if {[tile_target $row $column] ne ""} {
        incr used_tiles
      }
    }
  }
  if {$used_tiles >= $wanted && hypot($tile_width, $tile_height) / 2 <= $::env(SPARE_REACH) * $dbu} {
    break
  }
}

# Fixed obstacles by row: taps, macros and the cells placed here
proc row_of {y} {
  return [expr {int(floor(double($y - $::row_origin_y) / $::row_height))}]
}
set row_origin_y [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
array set taken {}
proc take {x0 x1 y0 y1} {
  for {set row [row_of $y0]} {$row * $::row_height + $::row_origin_y < $y1} {incr row} {
    lappend ::taken($row) [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    take [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  take $x0 $x1 $y0 $y1
}

# Row spans of the core, by row number
array set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans([row_of [$box yMin]]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_list {array row} {
  upvar #0 $array rows
  if {[info exists rows($row)]} {
    return $rows($row)
  }
  return {}
}

# Nearest free stretch of the given widths in consecutive rows, on the site grid; {} if none
proc free_spot {x y widths} {
  set best {}
  set best_distance ""
  set needed [llength $widths]
  set centre_row [row_of $y]
  for {set offset -24} {$offset <= 24} {incr offset} {
    set first [expr {$centre_row + $offset}]
    set width [tcl::mathfunc::max {*}$widths]
    foreach row_span [row_list spans $first] {
      lassign $row_span row_x0 row_x1
      set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $::site_width) * $::site_width}]
      set last [expr {$row_x0 + (($row_x1 - $width - $row_x0) / $::site_width) * $::site_width}]
      set start [expr {max($row_x0, min($start, $last))}]
      foreach direction {0 1 -1} {
        for {set step 0} {$step < 2000} {incr step} {
          if {$direction == 0 && $step > 0} {
            break
          }
          set x0 [expr {$start + $direction * $step * $::site_width}]
          set x1 [expr {$x0 + $width}]
          if {$x0 < $row_x0 || $x1 > $row_x1} {
            break
          }
          set clear 1
          for {set row $first} {$row < $first + $needed} {incr row} {
            set in_span 0
            foreach span [row_list spans $row] {
              if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
                set in_span 1
              }
            }
            if {!$in_span} {
              set clear 0
              break
            }
            foreach used [row_list taken $row] {
              if {$x0 < [lindex $used 1] && $x1 > [lindex $used 0]} {
                set clear 0
                break
              }
            }
            if {!$clear} {
              break
            }
          }
          if {$clear} {
            set centre_y [expr {$::row_origin_y + ($first + $needed / 2.0) * $::row_height}]
            set distance [expr {hypot(($x0 + $x1) / 2.0 - $x, $centre_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
              set best [list $x0 $first]
              set best_distance $distance
            }
            break
          }
        }
      }
    }
  }
  return $best
}

# Cells of one row of an island, abutted from x0, in the row's orientation
proc place_row {cells x0 row} {
  set orientation [lindex $::spans($row) 0 2]
  set x $x0
  foreach inst $cells {
    $inst setOrient $orientation
    $inst setLocation $x [expr {$::row_origin_y + $row * $::row_height}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  take $x0 $x [expr {$::row_origin_y + $row * $::row_height}] [expr {$::row_origin_y + ($row + 1) * $::row_height}]
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no cell $name"
  }
  return $found
}

set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [$block findNet scan_en]
set island_places {}
set spares 0

# One island near a point: ties, gates and the spare flop in two abutted rows
proc add_island {centre_x centre_y} {
  global block dbu clock_net scan_enable island_places spares row_origin_y row_height
  set name [format "spare_%02d" [llength $island_places]]
  set cells {}
  set counts {}
  foreach cell_name $::env(SPARE_ISLAND) {
    set kind [string tolower [lindex [split $cell_name _] 0]]
    dict incr counts $kind
    lappend cells [odb::dbInst_create $block [master $cell_name] "${name}_${kind}_[dict get $counts $kind]"]
  }
  set low [odb::dbNet_create $block "${name}_low"]
  set high [odb::dbNet_create $block "${name}_high"]
  foreach inst $cells {
    set cell_name [[$inst getMaster] getName]
    if {[string match TIELO* $cell_name]} {
      [$inst findITerm L] connect $low
    } elseif {[string match TIEHI* $cell_name]} {
      [$inst findITerm H] connect $high
    } elseif {[string match SDF* $cell_name]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
    } else {
      # NAND inputs high, every other input low, so that no output floats
      set tie [expr {[string match NAND* $cell_name] ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
    }
    if {![string match SDF* $cell_name]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  # Two rows, split by width
  set total [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
  set first_row {}
  set second_row {}
  set width 0
  foreach inst $cells {
    if {$width < $total / 2} {
      lappend first_row $inst
      set width [expr {$width + [[$inst getMaster] getWidth]}]
    } else {
      lappend second_row $inst
    }
  }
  set widths [list [tcl::mathop::+ {*}[lmap inst $first_row {[$inst getMaster] getWidth}]] \
    [tcl::mathop::+ {*}[lmap inst $second_row {[$inst getMaster] getWidth}]]]
  set spot [free_spot $centre_x $centre_y $widths]
  if {![llength $spot]} {
    error "spares: no room for $name near [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]"
  }
  lassign $spot x0 row
  place_row $first_row $x0 $row
  place_row $second_row $x0 [expr {$row + 1}]
  set x1 [expr {$x0 + [tcl::mathfunc::max {*}$widths]}]
  lappend island_places [list $name [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($row_origin_y + ($row + 1) * $row_height) / double($dbu)}]]
  incr spares [llength $cells]
}

# Nearest island of a point, in microns
proc island_distance {x y} {
  set nearest ""
  foreach place $::island_places {
    set distance [expr {hypot($x / double($::dbu) - [lindex $place 1], $y / double($::dbu) - [lindex $place 2])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# An island for every tile of the logic area
for {set row_index 0} {$row_index < $rows_of_tiles} {incr row_index} {
  for {set column 0} {$column < $columns_of_tiles} {incr column} {
    set target [tile_target $row_index $column]
    if {$target ne ""} {
      add_island {*}$target
    }
  }
}
set tiled [llength $island_places]

# Logic that the tiles left far from an island gets one of its own. The reach is kept short here,
# because the legal placement still moves cells by several microns.
while {[llength $island_places] < 2 * $tiled} {
  set farthest 0
  set far_cell {}
  foreach cell $logic {
    set distance [island_distance {*}$cell]
    if {$distance > $farthest} {
      set farthest $distance
      set far_cell $cell
    }
  }
  if {$farthest <= $::env(SPARE_REACH)} {
    break
  }
  add_island {*}$far_cell
}
set island [llength $island_places]
puts "spares: logic area [format %.1f [expr {$area_width / $dbu}]] x [format %.1f [expr {$area_height / $dbu}]] um,\
  [llength $logic] logic cells, tiles [format %.1f [expr {$tile_width / $dbu}]] x [format %.1f [expr {$tile_height / $dbu}]] um,\
  $island islands, $spares spare cells"
foreach place $island_places {
  puts "spares: [lindex $place 0] at [format {%.3f %.3f} [lindex $place 1] [lindex $place 2]]"
}

# Farthest logic cell from its nearest island
set farthest 0
foreach cell $logic {
  set farthest [expr {max($farthest, [island_distance {*}$cell])}]
}
puts "spares: every logic cell within [format %.1f $farthest] um of an island"

# Revision-ID pairs: the loaded tie stays where the placement put it, beside its read mux, and the
# pair is placed abutted there
set pairs {}
foreach inst [$block getInsts] {
  set cell_name [[$inst getMaster] getName]
  if {[string match TIE* $cell_name] && [string match *u_revision* [$inst getName]]} {
    if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
      error "spares: no bit index in [$inst getName]"
    }
    dict lappend pairs $bit $inst
  }
}
set revision_ties 0
foreach bit [lsort -integer [dict keys $pairs]] {
  set pair [dict get $pairs $bit]
  if {[llength $pair] != 2} {
    error "spares: revision bit $bit has [llength $pair] tie cells"
  }
  set anchor ""
  foreach inst $pair {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        set anchor $inst
        $net setDoNotTouch 1
      }
    }
  }
  if {$anchor eq ""} {
    error "spares: neither tie of revision bit $bit is loaded"
  }
  lassign [$anchor getLocation] x y
  set pair [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $pair]
  set width [tcl::mathop::+ {*}[lmap inst $pair {[$inst getMaster] getWidth}]]
  set spot [free_spot $x $y [list $width]]
  if {![llength $spot]} {
    error "spares: no room for revision bit $bit"
  }
  place_row $pair [lindex $spot 0] [lindex $spot 1]
  foreach inst $pair {
    $inst setDoNotTouch 1
  }
  incr revision_ties 2
}
if {$revision_ties != $::env(REVISION_TIES)} {
  error "spares: $revision_ties revision-ID ties, the RTL gives $::env(REVISION_TIES)"
}
puts "spares: $revision_ties revision-ID ties in [dict size $pairs] pairs"
