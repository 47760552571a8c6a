# ============================================================================
# agg_engine_common.sdc : engine constraints shared by both modes
# ============================================================================
# Units are the cell library's: ps and fF.

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The register file macro is seen only when the slices are timed flat. Its
# view is typical only, so it is derated by 10%.
set register_files [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_files]} {
  set_timing_derate -early -cell_delay 0.90 $register_files
  set_timing_derate -late  -cell_delay 1.10 $register_files
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
# The block's own timing views are written without the driver, which would
# count its delay into every arc of the view.
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# core_clk : ingress interface (west)
# ----------------------------------------------------------------------------
set ingress_ports [get_ports {in_valid in_data[*] in_last in_slot[*] in_parity in_rank[*] in_group[*]}]
set_input_delay  {*}$core_outside -max 500 $ingress_ports
set_input_delay  {*}$core_outside -min 0   $ingress_ports
set_output_delay {*}$core_outside -max 500 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0   [get_ports in_ready]

# ----------------------------------------------------------------------------
# core_clk : egress interface (east)
# ----------------------------------------------------------------------------
set egress_ports [get_ports {out_valid out_data[*] out_last out_slot[*] out_parity out_group[*]}]
set_output_delay {*}$core_outside -max 560 $egress_ports
set_output_delay {*}$core_outside -min 0   $egress_ports

# ----------------------------------------------------------------------------
# core_clk : reset
# ----------------------------------------------------------------------------
# core_rst_n is asserted asynchronously and released through the reset
# synchronizer, so its paths are bounded to one core period with no hold
# check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# ring_clk : ring interface (north)
# ----------------------------------------------------------------------------
set_input_delay  {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------------
# ring_clk : reset
# ----------------------------------------------------------------------------
# ring_rst_n is asserted asynchronously and released through the ring's own
# reset synchronizer, so its paths are bounded to one core period with no
# hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# core_clk and ring_clk : register access crossing
# ----------------------------------------------------------------------------
# Acknowledge and read data cross from the core through a two-flop
# synchronizer, and the held read data are stable for two receiving cycles
# before they are copied. Each crossing path is bounded to one core period,
# without clock latency, so the held words settle before their strobe is
# seen, and it has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Request, address and write data cross from the ring side in the same way,
# so they take the same bound and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
