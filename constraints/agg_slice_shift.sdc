# ============================================================================
# agg_slice_shift.sdc : slice constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds scan_en high for the whole test
set_case_analysis 1 [get_ports scan_en]

source constraints/agg_slice_common.sdc

# ----------------------------------------------------------------------------
# core_clk : scan interface (south)
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]
