# shakuhachi: the assembled checker, from its specification
kind = "block"
kit = "asap7"
cells = 26000                      # ceiling: twice the top level's own estimate of 13,000

[limits]
ir_drop_pct = 2.7                  # the top's share of the 3 % per rail; each bank keeps 0.3 %

[routing]
top_layer = "M7"                   # the top routes on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# main clock 850 MHz, ring clock 200 MHz asynchronous, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# core interface: 65 % of the cycle outside
[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

# L2 slice probe ports
[[timing.port]]
name = ["probe*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# register ring: half of its period
[[timing.port]]
name = ["ring*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every other port: half of its clock's period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift: half of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput with spread addresses, from the workload run
[[goal]]
figure = "bench_probe_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_insert_throughput_pct"
min = 100.0

# latency bounds in clk cycles, worst over every bank and every run that prints them
[[goal]]
figure = "bench_max_probe_to_squash_cycles"
max = 10

[[goal]]
figure = "bench_max_insert_to_result_cycles"
max = 7

# outline at RTL freeze: banks at 54 % utilization, channels of 10.8 um, spine set by the south pins
[[goal]]
figure = "die_area_um2"
max = 56600
