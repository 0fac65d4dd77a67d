# Settings that break the floorplan targets: no macro halo, signals up to M9
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
