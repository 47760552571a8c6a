# ============================================================================
# save_global_route.tcl : global route as DEF and its timing
# ============================================================================
write_def $::env(RESULTS_DIR)/5_1_grt.def

set summary $::env(REPORTS_DIR)/5_global_route_summary.rpt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_design_area >> $summary
