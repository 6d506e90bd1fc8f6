# pwt_engine, scan shift mode (ps, fF)

# Clocks, both at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# scan_en and test_mode only change while the clocks are stopped, so each mode holds them at its own value
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load at the engine's edge
# Timing views are written without the driver, so that the level above does not count it twice.
if {![info exists ::env(ENGINE_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
if {[info exists ::flat_port_reference]} {
  # Flat timing of the engine with its lanes (the project's own check) names the engine's own register
  # nearest to their mean arrival, since flat the lanes' registers would join the mean; at sign-off the
  # lanes are blocks and no sinks, so the budgets count from the same registers in both
  set core [list -clock clk -reference_pin [get_pins [dict get $::flat_port_reference clk]]]
  set ring [list -clock ring_clk -reference_pin [get_pins [dict get $::flat_port_reference ring_clk]]]
} else {
  set core [at_mean_arrival clk]
  set ring [at_mean_arrival ring_clk]
}

# Every port of the core domain, the resets among them, since test_mode hands them to the tester.
# Bit 28 of the chains is the ring node's chain and belongs to ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 28} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_inputs [get_ports [concat rst_n mp_valid mp_first mp_data[*] le_credit le_rx_up scan_en test_mode $core_scan_in]]
set core_outputs [get_ports [concat mp_ready le_valid le_first le_data[*] le_tx_up $core_scan_out]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Every port of the ring domain
set_input_delay {*}$ring -max 4000 [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[28]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[28]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*] scan_out[28]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*] scan_out[28]}]

# Ring crossing
# Chains stay in one domain, and the handshake's synchronizers still separate the clocks,
# so every path between them is bounded by one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

source constraints/ocv.sdc
