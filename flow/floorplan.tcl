# Floorplan: outline, macros, pins, M6 reservation, taps, grid and scan flops

source flow/read_design.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
source $platform/setRC.tcl

source $::env(FLOORPLAN_PLAN)

# Outline
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Macros, found by master and instance name
foreach place $macro_places {
  lassign $place master name x y orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $name"
  }
  set inst [lindex $found 0]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Pin channels between macros get no rows, so hold buffers stay below the band
proc cut_rows_in {box} {
  lassign $box x0 y0 x1 y1
  set x0 [dbu $x0]
  set y0 [dbu $y0]
  set x1 [dbu $x1]
  set y1 [dbu $y1]
  foreach row [$::block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $y1 || [$bounds yMax] <= $y0 || [$bounds xMin] >= $x1 || [$bounds xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set left [expr {([$bounds xMin] < $x0) ? ($x0 - [$bounds xMin]) / $width : 0}]
    set right_start [expr {[$bounds xMin] + (($x1 - [$bounds xMin] + $width - 1) / $width) * $width}]
    set right [expr {([$bounds xMax] > $right_start) ? ([$bounds xMax] - $right_start) / $width : 0}]
    set origin_x [$bounds xMin]
    set origin_y [$bounds yMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $::block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $left $width
    }
    if {$right > 0} {
      odb::dbRow_create $::block ${name}_east $site $right_start $origin_y $orientation HORIZONTAL $right $width
    }
  }
}
foreach box $channels {
  cut_rows_in $box
}

# M6 tracks kept for the chip buses
set m6 [$tech findLayer M6]
foreach box $reserved_tracks {
  lassign $box x0 y0 x1 y1
  odb::dbObstruction_create $block $m6 [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# Routing keep-outs beside memory pins
if {[info exists routing_keepouts]} {
  foreach keepout $routing_keepouts {
    lassign $keepout layer box
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

# Pins
foreach place $pin_places {
  lassign $place name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels and halos also keep global placement out, not only legalization
foreach box [concat $channels $halos] {
  create_blockage -region $box
}
if {[info exists mouths]} {
  foreach box $mouths {
    create_blockage -region $box -soft
  }
}

# Power grid
source $::env(PDN_SCRIPT)

# Revision-ID ties, the unloaded one of each pair too, are kept by every sweep
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [string match *u_revision* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Constant memory pins
source flow/macro_ties.tcl

# Scan flops
source flow/scan_swap.tcl
global_connect

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
