# Test input: top settings of the present floorplan, with a small chain plan
export MAX_ROUTING_LAYER = M7
export DIE_AREA = 0.000 0.000 272.592 192.240
export SPINE_WIDTH = 23.760
export BANK_CHANNEL = 10.800
export SCAN_CHAINS = clk:2 ring_clk:3
