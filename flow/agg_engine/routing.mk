# ============================================================================
# routing.mk : global and detailed routing settings of the engine
# ============================================================================
# Read by config.mk. Kept apart so that a change here restarts the build at
# global routing.

# The repairs after global routing run in the hook, in the order of the
# clock tree stage
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(COMMON_DIR)/route_timing.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_hold_eco.tcl

# Hold slack that the ECO on the extracted routed engine keeps in hand at
# either corner. The 4 ps cover timing both corners in one session, as here,
# where sign-off times one corner a session.
export HOLD_ECO_MARGIN = 4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_layers.tcl
