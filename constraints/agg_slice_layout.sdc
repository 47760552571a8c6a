# ============================================================================
# agg_slice_layout.sdc : slice constraints for layout, both modes at once
# ============================================================================
# Read by the layout flow from the clock tree on. Sign-off reads the files of
# the two modes instead.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

source constraints/agg_slice_common.sdc

# ----------------------------------------------------------------------------
# core_clk : scan interface (south)
# ----------------------------------------------------------------------------
# scan_en is left free, so that the shift paths and the scan enable's own
# paths are timed and repaired with the functional ones. Each scan port takes
# the tighter bound of the two modes: the functional maximum and the shift
# minimum.
set_input_delay  {*}$outside -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
