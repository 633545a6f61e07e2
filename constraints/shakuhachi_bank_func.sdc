# Bank partition, functional mode

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mission mode
# Hold test_mode at its functional value, as the top level does. scan_en stays
# free here so that the flow repairs the shift paths as well.
set_case_analysis 0 [get_ports test_mode]

# Variation
# The timing views (::bank_views) are written without derates and drivers,
# because the top level applies its own derates to the bank's arcs, and
# write_timing_model would count the drivers into every arc
if {![info exists ::bank_views]} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # The register file has a typical view alone, so it gets twice the cells' derate at both corners
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

# Drivers and loads
if {![info exists ::bank_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Spine interface
# Every bank input and output is registered at the pins. The spine spends about 60 % of the
# cycle (706 ps of 1176) on its grant, crossbar and wires to the farthest bank, which leaves
# 470 ps inside the bank for one flop, the pin wires and 35 ps of uncertainty. The test pins
# are held to the same budget, since the spine drives them the same way.
set outside [at_mean_arrival clk]
set spine_inputs [get_ports {rst_n probe_* insert_valid insert_set* insert_tag* insert_core* insert_age* retire_age* scrub_enable inject_arm inject_bit_* inject_double scan_en test_mode scan_in*}]
set spine_outputs [get_ports {insert_done insert_reject result_* inject_done event_* scan_out*}]
set_input_delay {*}$outside -max 706 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 706 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
