# ============================================================================
# abstract.tcl : slice LEF and one corner's timing view
# ============================================================================
# Run once for each corner, in a session of its own (VIEW_CORNER = slow,
# typical or fast): with several corners loaded, every view would get the slow corner's
# clock to output. The LEF is written with the slow view.

set corner $::env(VIEW_CORNER)
set stage  $::env(ABSTRACT_SOURCE)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

set ::block_views 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -cell_name $::env(DESIGN_NAME) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
