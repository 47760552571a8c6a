# ============================================================================
# agg_engine_func.sdc : engine constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# ring_clk
# ----------------------------------------------------------------------------
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/agg_engine_common.sdc

# ----------------------------------------------------------------------------
# core_clk and ring_clk : scan interface (south)
# ----------------------------------------------------------------------------
# SI pins are checked whatever scan_en holds, so the scan ports keep a bound
# in this mode, where they carry nothing. The chain ends lie up to the full
# column height from their south pins, so the budget outside is only 100 ps.
# Chains 0 to 7 run on core_clk and chain 8 on ring_clk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 100 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

set_input_delay  {*}$ring_outside -max 100 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0   [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0   [get_ports {scan_out[8]}]
