# Checker top level, scan shift

source /opt/signoff/sdc.tcl

# Shift clocks, one for each domain's chains
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Select the scan chains
set_case_analysis 1 [get_ports scan_en]
# Hold the synchronized resets inactive, as test_mode does in shift
set_case_analysis 1 [get_ports test_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view alone, so it gets twice the cells' derate at both corners
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Main domain ports, half the shift period
set main [at_mean_arrival clk]
set main_inputs [get_ports {probe*_valid probe*_addr* probe*_src* core*_insert_valid core*_insert_addr* core*_insert_age* core*_retire_age* core*_squash_ready core*_reject_ready scan_en test_mode}]
set main_outputs [get_ports {probe*_ready core*_insert_ready core*_squash_valid core*_squash_age* core*_reject_valid core*_reject_age*}]
set_input_delay {*}$main -max 5000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 5000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

# Ring domain ports, half the shift period
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data*}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chains, each on its own domain's clock
set main_chains {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend main_chains $chain
}
set main_scan_in [get_ports [lmap chain $main_chains {string cat scan_in\[$chain\]}]]
set main_scan_out [get_ports [lmap chain $main_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$main -max 5000 $main_scan_in
set_input_delay {*}$main -min 0 $main_scan_in
set_output_delay {*}$main -max 5000 $main_scan_out
set_output_delay {*}$main -min 0 $main_scan_out
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[47]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[47]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[47]}]

# Clock domain crossings
# The two shift clocks come from separate tester pins with no phase relation, and no chain
# crosses between them. The functional crossings keep the bound of the functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same reason, towards the ring domain
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same reason, towards the main domain
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same reason, towards the main domain
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# Each reset pin is asserted and released with no relation to either clock and reaches only
# the first stages of its reset synchronizers, one in each domain.
set reset_stages [get_pins {u_main_reset.meta*/D u_main_reset_ring.meta*/D u_ring_reset.meta*/D u_ring_reset_main.meta*/D}]
# Give each reset an arrival at 0 ps on its own domain's clock. It is no port budget, since the
# bound below replaces the setup check and the hold is cut, but OpenSTA's setup check lists every
# endpoint that has no clocked arrival as unconstrained, even one that the bound times.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# Bound the wire to the first stages by one main clock period
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_stages
# No hold requirement, since the pins have no relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
