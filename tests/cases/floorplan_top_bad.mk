# Top settings with the bank's layer limit
export MAX_ROUTING_LAYER = M6
