# Bank partition, functional mode

source /opt/signoff/sdc.tcl

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]

if {![info exists ::bank_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]
set spine_inputs [get_ports {probe_*}]
set spine_outputs [get_ports {result_*}]
set_input_delay {*}$outside -max 706 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 706 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
