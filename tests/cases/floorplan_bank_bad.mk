# Bank settings with the top's layer limit
export MAX_ROUTING_LAYER = M7
