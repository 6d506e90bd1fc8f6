# Engine grid: M1 and M2 rails, M5 and M6 straps for the engine's own cells, and an M7 to M9 mesh
# that reaches each lane's M6 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# A speed grade may draw the M7 straps over the lanes denser; unset, the grid is the first implementation's
proc grid_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set core_y [lindex $core_area 1]
set m6_width 0.288
set m6_offset [expr {fmod($m6_vdd_centre - $m6_width / 2 - $core_y + 10 * $m6_period, $m6_period)}]
set m6_spacing [expr {fmod($m6_vss_centre - $m6_vdd_centre + $m6_period, $m6_period) - $m6_width}]

define_pdn_grid -name engine -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_period -offset $m6_offset
# The six lanes draw 0.54 W over 0.17 mm2, twice the density that a 1.6 um mesh held to 2% of drop,
# so M7 runs at half the pitch, and M8 and M9, which carry no signals, at their widest (2.0 um) and
# at the closest pitch that the wide-metal spacing (1.0 um) allows
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid engine -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid engine -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# Vias above M6 at the kit's spacing, which pdngen's default arrays break
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: their M6 straps are their supply pins, reached from the M7 straps above. The only engine
# signal on M7 over a lane is clk from the south pin, in a gap between two straps, so over the lanes,
# where the power density is highest, M7 runs at half the engine's pitch or closer.
set lane_m7_pitch [grid_setting ENGINE_LANE_M7_PITCH 2.7]
set lane_m7_offset [grid_setting ENGINE_LANE_M7_OFFSET 0.65]
set lane_m7_spacing [expr {$lane_m7_pitch / 2 - 0.544}]
define_pdn_grid -name lanes -macro -cells pwt_lane -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing $lane_m7_spacing -pitch $lane_m7_pitch -offset $lane_m7_offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen
