# ============================================================================
# route_layers.tcl : directory global routing capacity
# ============================================================================

# Every net of the 2,042 west port flip-flops crossed the east edge of their
# fence, where an M5 supply strap stands, whose via stacks leave 9 to 17
# horizontal tracks to a gcell edge there. The first global route overflowed
# by 305 tracks in that one column of gcells alone, all of them on M2, M4
# and M6, and every edge had free tracks. The horizontal layers, of which
# the directory uses a quarter at most, keep a reserve of 5% in place of the
# platform's quarter. With 10% on M4 and 5% on M6, 28 tracks were still
# over, and 25 with 15% on M2 as well, until the fence was widened past the
# strap (floorplan.tcl).
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05

# With the fence past the strap, two gcell edges in the logic were still one
# track over on M3, at a reserve of 20% as at 25%, and then on M5 at 15% on
# M3. The vertical layers keep 15%.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

# Clock nets at twice the spacing
# With the rule, routed setup at SS went from -15.8 to -8.3 ps, nearly all
# of it on port inputs.
if {[[ord::get_db_block] findNonDefaultRule clock_spacing] eq "NULL"} {
  create_ndr -name clock_spacing -spacing {M4:M6 *2}
  assign_ndr -ndr clock_spacing -all_clocks
}
