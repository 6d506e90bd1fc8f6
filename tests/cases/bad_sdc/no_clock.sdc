# Faulty lane constraints: literal budgets, but the clock is missing

set_load 10 [all_outputs]
set_input_delay 450 -clock clk -max [get_ports {bc_valid bc_first bc_data[*]}]
set_input_delay 25 -clock clk -min [get_ports {bc_valid bc_first bc_data[*]}]
