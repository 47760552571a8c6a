# ============================================================================
# clock_tree.mk : clock tree settings of the engine
# ============================================================================
# Read by config.mk. Kept apart so that a change here restarts the build at
# the clock tree and not at placement.

# The tree builder takes the engine's registers and clock gates, and the
# ring_clk registers. The slices' own tree is built by hand afterwards.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export ENGINE_SLICE_TREE_BUFFER = BUFx16f_ASAP7_75t_R

# The latest capture register of the in_ ports is clocked at least this
# many ps ahead of the mean register arrival at the fast corner (plan,
# section 10.7.2), from taps up the tree within reach, with pads of this cell
export ENGINE_INGRESS_LEAD  = 5
export ENGINE_LEAD_REACH    = 40
export ENGINE_LEAD_MEAN_SHIFT = 4
export ENGINE_LEAD_PAD_CELL = BUFx2_ASAP7_75t_R

export PRE_CTS_TCL  = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl

# Timing is repaired in POST_CTS_TCL, once the constraints are read again
# against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC         = $(PROJECT_ROOT)/constraints/agg_engine_layout.sdc

# Margins of the repairs, in ps (plan, section 10.7)
export SETUP_SLACK_MARGIN = 120
export HOLD_SLACK_MARGIN  = 9

# Hold pads of the in_ ports go on the branches that need them, ahead of
# the general hold repair (run R29). Of the pins within the tolerance, in
# ps, of the best setup slack on a path, the one nearest the port is padded.
export BRANCH_HOLD_PORTS     = in_valid in_last in_slot* in_parity in_rank* in_group* in_data*
export BRANCH_HOLD_CELLS     = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export BRANCH_HOLD_TOLERANCE = 10
export BRANCH_HOLD_ROUNDS    = 12
