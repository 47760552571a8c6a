# ============================================================================
# timing_repair.tcl : setup repair, then hold repair
# ============================================================================
# Sourced at the clock tree and at global routing of both levels. Setup
# repair takes on only the endpoints below SETUP_SLACK_MARGIN, with the
# options of SETUP_REPAIR_ARGS. Hold repair comes after
# it, with the HB delay cells freed for it alone, pads only the endpoints
# below HOLD_SLACK_MARGIN and takes no endpoint's setup slack below zero.
# The hold cells are then held, so that no later setup repair sizes them up
# into fast buffers and calls for a second round of hold cells. As plain
# buffers the HB cells broke the slew limit at SS on the scan enable's tree.

proc repair_setup_then_hold {} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(SETUP_REPAIR_ARGS) -verbose

  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
  set_dont_use $delay_cells

  set held [get_cells -quiet hold*]
  if {[llength $held]} {
    set_dont_touch $held
  }
  utl::info FLW 950 "Hold cells held: [llength $held]"
}
