# ============================================================================
# route_layers.tcl : global route capacity over the macros
# ============================================================================
# Over the macros M6 is the only horizontal layer, since the macros block M4,
# and it carries the long lane buses between the pin channels. Less of it is
# held back for detailed routing than the platform's quarter, or global
# routing overflows there.
set_global_routing_layer_adjustment M6 0.15
