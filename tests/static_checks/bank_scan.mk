# Test input: the bank's chain plan
export SCAN_CHAINS = clk:0-9
