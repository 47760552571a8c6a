# ============================================================================
# clock_repair.tcl : constraints on the built tree, then timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
foreach scene {slow fast} {
  set insertion [mean_clock_arrival core_clk $scene]
  utl::info FLW 913 [format "Mean register clock arrival at %s: %.1f ps" $scene $insertion]
}

# The tree builder takes the macros' clock pins into the register tree and
# balances them with the registers, so they stay on the clock net. On the
# same placement, taking them off before the tree and hanging them on it
# afterwards clocked them 3 to 33 ps late and took 448 hold buffers against
# 275. Each macro is reported against the registers' mean late arrival.
set total 0.0
set macro_pins {}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
}
set register_mean [expr {$total / [llength $register_pins]}]
foreach pin $macro_pins {
  set offset [expr {[get_property $pin arrival_max_rise] - $register_mean}]
  utl::info FLW 914 [format "%s late clock arrival %+.1f ps from the registers' mean" [get_full_name $pin] $offset]
}

report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/timing_repair.tcl
repair_setup_then_hold
detailed_placement
check_placement -verbose

write_def $::env(RESULTS_DIR)/4_cts.def
