# Bank settings as planned
export MAX_ROUTING_LAYER = M6
