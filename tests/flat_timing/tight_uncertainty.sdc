# Over-tight setup uncertainty

# Take 65 ps more than the functional constraints give, so that the worst setup paths fail
set_clock_uncertainty -setup 100 [get_clocks clk]
