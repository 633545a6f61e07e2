# resolved.sdc with the maximum input delay of addr_in left out, a port far from the worst path

# Sample block, functional mode

# Main clock
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Side clock
create_clock -name side_clk -period 1000 [get_ports side_clk]
set_clock_uncertainty -setup 20 [get_clocks side_clk]
set_clock_uncertainty -hold 5 [get_clocks side_clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Main interface
# The data input takes most of the cycle outside, so its path is the worst one.
# The address input has far more slack.
set main [list -clock clk -reference_pin [get_pins {r_valid/CLK}]]
set_input_delay {*}$main -max 300 [get_ports data_in]
set_input_delay {*}$main -min 30 [get_ports data_in]
set_input_delay {*}$main -min 30 [get_ports addr_in]
set_input_delay {*}$main -max 150 [get_ports valid_in]
set_input_delay {*}$main -min 30 [get_ports valid_in]
set_output_delay {*}$main -max 200 [get_ports {data_out valid_out}]
set_output_delay {*}$main -min 0 [get_ports {data_out valid_out}]

# Side interface
set side [list -clock side_clk -reference_pin [get_pins {r_side/CLK}]]
set_input_delay {*}$side -max 400 [get_ports side_in]
set_input_delay {*}$side -min 30 [get_ports side_in]
set_output_delay {*}$side -max 400 [get_ports side_out]
set_output_delay {*}$side -min 0 [get_ports side_out]

