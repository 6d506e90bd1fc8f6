# pwt_lane of the 1.2 GHz grade, functional mode (ps, fF)
# As the 1.1 GHz grade's, with clk at 833 ps and port budgets derived again for that period (floorplan
# document, 1.2 GHz grade)

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# scan_en and test_mode only change while the clocks are stopped, so each mode holds them at its own value
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load
# A spine register's buffer drives every input and each output sees about 50 um of spine wire.
# Timing views are written without the driver, so that the engine does not count it twice.
if {![info exists ::env(LANE_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast stream
set_input_delay {*}$outside -max 410 [get_ports {bc_valid bc_first bc_data[*]}]
set_input_delay {*}$outside -min 25 [get_ports {bc_valid bc_first bc_data[*]}]
set_output_delay {*}$outside -max 410 [get_ports bc_credit]
set_output_delay {*}$outside -min 0 [get_ports bc_credit]

# Contribution stream
set_output_delay {*}$outside -max 410 [get_ports {lc_valid lc_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lc_valid lc_data[*]}]
set_input_delay {*}$outside -max 410 [get_ports lc_credit]
set_input_delay {*}$outside -min 25 [get_ports lc_credit]

# Register bus
# The bus is registered inside the pins like the streams, so it gets the same budget and no exception
set_input_delay {*}$outside -max 410 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 25 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 410 [get_ports {cfg_ready cfg_error cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ready cfg_error cfg_rdata[*]}]

# Reset and strap
# rst_n arrives from the engine's reset pipeline and lane_id is tied at the engine.
# Both are registered inside the pin, so a one-cycle budget costs nothing and needs no exception.
set_input_delay {*}$outside -max 410 [get_ports {rst_n lane_id[*]}]
set_input_delay {*}$outside -min 25 [get_ports {rst_n lane_id[*]}]

# Test
set_input_delay {*}$outside -max 410 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 25 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 410 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

source constraints/ocv.sdc
