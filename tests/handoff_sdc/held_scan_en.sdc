# gated_shift.sdc resolved with the case analysis on scan_en kept, so the clock gate passes no rising edge

# Test block with a clock gate, scan shift

# Shift clock
create_clock -name clk -period 2000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Select the scan chain, which also holds the clock gate open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port, half the shift period
set outside [list -clock clk -reference_pin [get_pins {r_first/CLK}]]
set_input_delay {*}$outside -max 1000 [get_ports {scan_en enable scan_in data_in}]
set_input_delay {*}$outside -min 50 [get_ports {scan_en enable scan_in data_in}]
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
