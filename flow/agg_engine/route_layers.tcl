# ============================================================================
# route_layers.tcl : global route capacity of the strips and channels
# ============================================================================
# The engine's wires crowd into the west strip at mid-column and through the
# channel mouths at the slices' west edge, and M7 is the only signal layer
# over the slices. Global routing is given all but 15% of the tracks in
# place of the platform's 25%: with the platform's share, the hold buffers
# that repair adds after the first route leave two gcell edges one track
# over at the mouth of the mid-column channel.
set_global_routing_layer_adjustment M2-M7 0.15
