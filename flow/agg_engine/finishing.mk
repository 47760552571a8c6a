# ============================================================================
# finishing.mk : fill, final report and GDS settings of the engine
# ============================================================================
# Read by config.mk. Kept apart so that a change here restarts the build at
# the fill cells.

# Fill cells go in after detailed routing, so they carry no metal beyond the
# rails.
export FILL_CELLS        = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
export POST_FILLCELL_TCL = $(COMMON_DIR)/save_fill.tcl

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/supply_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_final.tcl

# The slices are hardened blocks: their GDS is merged into the engine's.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/agg_slice.gds

# Typical corner of the hand-off timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                           $(SLICE_VIEWS)/agg_slice_tt.lib
