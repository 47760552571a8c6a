# ============================================================================
# abstract.tcl : routed block views of one corner
# ============================================================================
# Run once for each corner, in a session of its own (VIEW_CORNER = SS, TT or
# FF): with several corners loaded, every view would get the slow corner's
# clock to output. The LEF is written with the SS view.

set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set name   ${design}_[string tolower $corner]
set views  $::env(VIEWS_DIR)
file mkdir $views

set libraries [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three files hold the same
# wires and differ only in name.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$name.spef
read_spef $views/$name.spef

# ----------------------------------------------------------------------------
# Constraints without the port driver, against the built tree
# ----------------------------------------------------------------------------
# The driver's delay would count into every arc of the view. The port loads
# that the constraints set are timed only once the parasitics are read again.
set ::block_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $views/$name.spef

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  utl::info FLW 920 [format "Mean %s register arrival at %s: %.1f ps" $clock_name $corner [mean_clock_arrival $clock_name]]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name $name -cell_name $design $views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
