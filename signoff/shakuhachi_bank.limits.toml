# shakuhachi_bank: one bank partition, from its specification
kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the bank's own estimate of 20,000

[limits]
ir_drop_pct = 0.3                  # the bank's share of the 3 % per rail; the top keeps 2.7 %

[routing]
top_layer = "M6"                   # partitions route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.2   # each SRAM macro

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: 54 % utilization
[[goal]]
figure = "die_area_um2"
max = 10850
