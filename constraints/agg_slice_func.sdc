# ============================================================================
# agg_slice_func.sdc : slice constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/agg_slice_common.sdc

# ----------------------------------------------------------------------------
# core_clk : scan interface (south)
# ----------------------------------------------------------------------------
# SI pins are checked whatever scan_en holds, so the chain ends keep the
# budget of the functional ports in this mode.
set_input_delay  {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 50  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
