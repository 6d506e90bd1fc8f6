# Lane grid: M1 and M2 rails, M5 straps, M6 straps between the reserved track groups

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# A speed grade may draw the M5 straps denser; unset, the grid is the first implementation's
proc grid_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set m5_width [grid_setting LANE_M5_WIDTH 0.12]
set m5_pitch [grid_setting LANE_M5_PITCH 5.4]
set m5_offset [grid_setting LANE_M5_OFFSET 0.3]

set core_y [lindex $core_area 1]
set m6_width 0.288
set m6_offset [expr {$m6_vdd_centre - $m6_width / 2 - $core_y}]
set m6_spacing [expr {$m6_vss_centre - $m6_vdd_centre - $m6_width}]

define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid lane -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_period -offset $m6_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Over the memories M5 straps reach down to their M4 supply pins
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
