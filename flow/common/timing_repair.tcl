# ============================================================================
# timing_repair.tcl : setup repair, then hold repair
# ============================================================================
# Sourced at the clock tree and at global routing of both levels. Where
# BRANCH_HOLD_PORTS is set, the paths of those ports get their hold pads
# on their own branches, around setup repair. Setup
# repair takes on only the endpoints below SETUP_SLACK_MARGIN, with the
# options of SETUP_REPAIR_ARGS. Hold repair comes after
# it, with the HB delay cells freed for it alone, pads only the endpoints
# below HOLD_SLACK_MARGIN and takes no endpoint's setup slack below zero.
# The hold cells are then held, so that no later setup repair sizes them up
# into fast buffers and calls for a second round of hold cells. As plain
# buffers the HB cells broke the slew limit at SS on the scan enable's tree.

source [file join [file dirname [info script]] branch_hold.tcl]

# PARASITICS is the estimate_parasitics option of the stage
proc repair_setup_then_hold {{parasitics -placement}} {
  # Before setup repair the ports' paths are padded only to meet hold, so
  # that the repair mends none of them in its own way, and to the margin
  # after it, since it sizes cells on their paths too
  set branches [info exists ::env(BRANCH_HOLD_PORTS)]
  if {$branches} {
    branch_hold_pads $parasitics 0
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(SETUP_REPAIR_ARGS) -verbose
  if {$branches} {
    branch_hold_pads $parasitics $::env(HOLD_SLACK_MARGIN)
  }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
  set_dont_use $delay_cells

  # Hold repair pads a little beyond its margin on estimates, and then in
  # front of the endpoint, so its cells on the ports' paths are replaced
  if {$branches} {
    branch_hold_pads $parasitics $::env(HOLD_SLACK_MARGIN)
  }

  set held [get_cells -quiet hold*]
  if {[llength $held]} {
    set_dont_touch $held
  }
  utl::info FLW 950 "Hold cells held: [llength $held]"
}
