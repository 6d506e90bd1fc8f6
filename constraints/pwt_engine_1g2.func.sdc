# pwt_engine of the 1.2 GHz grade, functional mode (ps, fF)
# As the 1.1 GHz grade's, with clk at 833 ps. The top budgets keep their absolute values (410 and 455 ps),
# and the reset and ring crossing bounds stay one core period.

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# scan_en and test_mode only change while the clocks are stopped, so each mode holds them at its own value
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Multipole input, west edge
set_input_delay {*}$core -max 410 [get_ports {mp_valid mp_first mp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {mp_valid mp_first mp_data[*]}]
set_output_delay {*}$core -max 410 [get_ports mp_ready]
set_output_delay {*}$core -min 0 [get_ports mp_ready]

# Local output, east edge
set_output_delay {*}$core -max 455 [get_ports {le_valid le_first le_data[*] le_tx_up}]
set_output_delay {*}$core -min 0 [get_ports {le_valid le_first le_data[*] le_tx_up}]
set_input_delay {*}$core -max 455 [get_ports {le_credit le_rx_up}]
set_input_delay {*}$core -min 0 [get_ports {le_credit le_rx_up}]

# Register ring, north edge
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Test, south edge
# The tester drives and reads the chains only in shift mode, where they have their budget.
# Here the chain pins get a token 100 ps, because a chain end leaves a lane and crosses the engine to the south edge.
# Bit 28 is the ring node's chain and belongs to ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 28} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 100 [get_ports {scan_in[28]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[28]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[28]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[28]}]

# Resets
# Both resets are asserted asynchronously and reach only their synchronizers in this mode,
# so they keep a bound of one core period on recovery and no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring crossing
# The two halves of the ring node meet in a handshake through two-flop synchronizers, the data held
# stable while a request is up, so every path between the clocks is bounded by one core period
# and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

source constraints/ocv.sdc
