# ============================================================================
# agg_slice_common.sdc : slice constraints shared by both modes
# ============================================================================
# Units are the cell library's: ps and fF.

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The register file macro has only a typical view, so it is derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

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
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# core_clk : request interface (west)
# ----------------------------------------------------------------------------
# Second budget, from flat timing of the routed engine (run R07). The
# engine's request registers launch at most 260 ps after the mean arrival at
# SS and as early as 43 ps at FF, below the first budget's 50 ps.
set request_ports [get_ports {req_valid req_accumulate req_emit req_row[*] req_data[*]}]
set_input_delay {*}$outside -max 350 $request_ports
set_input_delay {*}$outside -min 30  $request_ports

set_input_delay {*}$outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$outside -min 50  [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# core_clk : response interface (east)
# ----------------------------------------------------------------------------
set response_ports [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max 500 $response_ports
set_output_delay {*}$outside -min 0   $response_ports
