# ============================================================================
# routing.mk : global and detailed routing settings of the slice
# ============================================================================
# Read by config.mk. Kept apart so that a change here restarts the build at
# global routing.

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/save_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/route_repair.tcl
