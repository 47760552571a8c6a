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

# The ECO sizes the hold cells of the in_ ports to the extracted wires,
# keeping the flow's hold margin. A cell is taken out only where its paths
# keep the guard beyond that, in ps, because the net that it leaves is read
# without its new wire until it is routed again.
export HOLD_TRIM_MARGIN = $(HOLD_SLACK_MARGIN)
export HOLD_TRIM_GUARD  = 3
