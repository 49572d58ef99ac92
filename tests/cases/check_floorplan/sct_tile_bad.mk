# sct_tile settings that miss the floorplan targets: a 70% start and routing up to M7
export CORE_UTILIZATION = 70
export MAX_ROUTING_LAYER = M7
