# Faulty lane constraints: budgets that count from the sign-off's mean clock arrival

create_clock -name clk -period 909 [get_ports clk]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set arrival [mean_clock_arrival clk]

set_input_delay {*}$outside -max 450 [get_ports {bc_valid bc_first bc_data[*]}]
set_input_delay -clock clk -min $arrival [get_ports {bc_valid bc_first bc_data[*]}]
set_output_delay -clock clk -max [get_ports bc_credit]
set_output_delay 0 -clock clk -min [get_ports bc_credit]
