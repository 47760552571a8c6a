# ============================================================================
# report_final.tcl : extracted timing of the final layout by corner
# ============================================================================
# The final report reads the SPEF once. It is read again for each corner,
# so that hold at the fast corner is timed on the extracted wires too.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $report

set summary $::env(REPORTS_DIR)/6_final_summary.rpt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_clock_latency -digits 1 >> $summary
report_clock_skew -digits 1 >> $summary
report_design_area >> $summary
