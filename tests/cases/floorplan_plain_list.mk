# Hand-written for the failing case of the floorplan check: the top's
# checked settings with a dont-use list that the platform's list replaces,
# since it is set without override.
export MAX_ROUTING_LAYER    = M7
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export SCAN_CHAINS          = 2
export DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
                              BUFx2_ASAP7_75t_*
