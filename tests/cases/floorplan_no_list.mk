# Hand-written for the failing case of the floorplan check: the top's
# checked settings without a dont-use list.
export MAX_ROUTING_LAYER    = M7
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export SCAN_CHAINS          = 2
