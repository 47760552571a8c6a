# ============================================================================
# report_placed.tcl : placed database as DEF and its timing
# ============================================================================
write_def     $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# ----------------------------------------------------------------------------
# Timing at the slow corner for setup, the fast one for hold
# ----------------------------------------------------------------------------
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $report

set summary $::env(REPORTS_DIR)/3_placed_summary.rpt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_design_area >> $summary
