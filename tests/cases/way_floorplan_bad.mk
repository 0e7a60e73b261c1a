# Way settings with a layer above the partition's
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
