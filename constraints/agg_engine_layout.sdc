# ============================================================================
# agg_engine_layout.sdc : engine constraints for layout
# ============================================================================
# Read by the layout flow from the clock tree on. Sign-off reads the files of
# the two modes instead.

source constraints/agg_engine_func.sdc

# ----------------------------------------------------------------------------
# core_clk : ingress hold margin (west)
# ----------------------------------------------------------------------------
# The flow times both corners at once, and the reference register that
# at_mean_arrival then picks arrives at FF about 12 ps after the fast
# corner's mean, which sign-off refers to. The ingress paths are therefore
# repaired for hold against a minimum input delay 25 ps below the budget.
set_input_delay {*}$core_outside -min -25 $ingress_ports
