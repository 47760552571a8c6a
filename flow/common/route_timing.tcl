# ============================================================================
# route_timing.tcl : repairs on global route parasitics
# ============================================================================
# Stands in for the flow's own repair after global routing, which is
# skipped (SKIP_INCREMENTAL_REPAIR), so that the order of the repairs is the
# one of the clock tree stage. Each step that moves cells is followed by an
# incremental global route of the nets that it touched.
source [file dirname [info script]]/timing_repair.tcl

# Slew, capacitance and fanout
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup, then hold
estimate_parasitics -global_routing
repair_setup_then_hold -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file dirname [info script]]/save_global_route.tcl
