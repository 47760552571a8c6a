# ============================================================================
# finishing.mk : fill, final report and GDS settings of the slice
# ============================================================================
# Read by config.mk. Kept apart so that a change here restarts the build at
# the fill cells.

# Fill cells go in after detailed routing, so they carry no metal beyond the
# rails. The decap cells have first-metal shapes that can break spacing to
# the wires already routed.
export FILL_CELLS        = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
export POST_FILLCELL_TCL = $(COMMON_DIR)/save_fill.tcl

export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/report_final.tcl
