# ============================================================================
# handoff_sdc.tcl : standalone constraints of one mode
# ============================================================================
# Run in OpenROAD once for each mode (VIEW_MODE = func or shift), in a
# session of its own, after the views of every corner. The router's timer
# passes the clock through the clock gates in shift and can pick a gated
# register as the port delays' reference pin. The open timer sees no rising
# clock edge at such a pin, so every port delay of the mode would be lost
# there.

set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# The routed database is newer than this OpenROAD reads, so the session
# starts from the netlist written with it
read_verilog $::env(RESULTS_DIR)/6_final.v
link_design $design

# Parasitics first, so that the port delays count from the extracted clock
# arrival of both corners
read_spef -corner slow $views/${design}_ss.spef
read_spef -corner fast $views/${design}_ff.spef

# ----------------------------------------------------------------------------
# Constraints as signed off
# ----------------------------------------------------------------------------
# The port driver stays in: the Liberty views leave it out only because its
# delay would count into every arc, and a netlist timed alone needs it.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc [file dirname $::env(SDC_FILE)]/${design}_$mode.sdc
write_sdc -no_timestamp $views/${design}_$mode.sdc
