# ============================================================================
# synth.tcl : gatesyn script for one hardened level
# ============================================================================
# Words: TOP SDC NETLIST REPORT_PREFIX FILES..

lassign $argv top sdc netlist report
set sources [lrange $argv 4 end]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow corner's cells give the units (ps, fF), so they come first and the
# macros' views last.
set cells $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)
foreach vt [string map {VT ""} $::env(SYNTH_VT)] {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $cells/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $cells/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach macro $::env(SYNTH_MACRO_LIBS) {
  read_liberty $macro
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin, and scan flops come in at layout
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Both ties of every revision bit stay, the one that the bit does not read
# included, so that a new value needs only the metal between bit and tie
set_dont_touch [get_cells -quiet *.u_revision.g_bit*]

synthesize
report_results
report_cell_usage
report_checks -path_count 5 > $report.paths.rpt
report_cell_usage > $report.cells.rpt
write_netlist $netlist
