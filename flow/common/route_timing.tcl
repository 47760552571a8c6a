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

# Slew once more, with a margin in percent of the limit, where a level's
# extracted slews read above these estimates. The case analysis of scan_en
# is lifted for it, because a constant net carries no slew in the timer,
# and sign-off holds the scan enable tree to the limit all the same.
if {[info exists ::env(ROUTE_SLEW_MARGIN)]} {
  unset_case_analysis [get_ports scan_en]
  repair_design -verbose -slew_margin $::env(ROUTE_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

source [file dirname [info script]]/save_global_route.tcl
