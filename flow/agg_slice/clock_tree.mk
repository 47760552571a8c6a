# ============================================================================
# clock_tree.mk : clock tree settings of the slice
# ============================================================================
# Read by config.mk. Kept apart so that a change here restarts the build at
# the clock tree and not at placement.

export CTS_BUF_LIST = BUFx12_ASAP7_75t_R

export PRE_CTS_TCL  = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl

# Timing is repaired in POST_CTS_TCL, once the constraints are read again
# against the built tree. From there on the flow times both modes at once.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC         = $(PROJECT_ROOT)/constraints/agg_slice_layout.sdc

# Margins of the repairs, in ps (plan, section 10.7)
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN  = 8
