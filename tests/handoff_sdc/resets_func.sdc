# Test block with reset synchronizers, functional mode

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 1000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 5 [get_clocks ring_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Main interface
set main [at_mean_arrival clk]
set_input_delay {*}$main -max 200 [get_ports data_in]
set_input_delay {*}$main -min 30 [get_ports data_in]
set_output_delay {*}$main -max 200 [get_ports data_out]
set_output_delay {*}$main -min 0 [get_ports data_out]

# Ring interface
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 400 [get_ports ring_in]
set_input_delay {*}$ring -min 30 [get_ports ring_in]
set_output_delay {*}$ring -max 400 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# Asynchronous reset
# The reset pin reaches only the first stages of its synchronizers, one in each domain.
set reset_stages [get_pins {r_main_meta/D r_ring_meta/D}]
# Give the reset an arrival at 0 ps on the main clock, so that the timer's setup check counts
# the first stages as constrained
set_input_delay 0 -clock clk [get_ports rst_n]
# Bound the wire to the first stages by one main clock period
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n] -to $reset_stages
# No hold requirement, since the pin has no relation to either clock
set_false_path -hold -from [get_ports rst_n]
