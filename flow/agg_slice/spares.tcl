# ============================================================================
# spares.tcl : spare cell groups of the slice
# ============================================================================
# One group on each FP32 lane, one at the far end of each macro pair's pin
# channel, two at the request registers, one at the operand and forwarding
# registers, one at the row and valid controls, and two on the response
# side.

set spare_sites {
  {lane_0      x 1 {{^g_lane\[0\]\.}}}
  {lane_1      x 1 {{^g_lane\[1\]\.}}}
  {lane_2      x 1 {{^g_lane\[2\]\.}}}
  {lane_3      x 1 {{^g_lane\[3\]\.}}}
}

# One site for each macro pair
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
for {set bank 0} {$bank < $macro_count / 2} {incr bank} {
  set pins [format {pins:^g_macro\[(%d|%d)\]\.} [expr {2 * $bank}] [expr {2 * $bank + 1}]]
  lappend spare_sites [list bank_$bank y 1 [list $pins]]
}

# Groups at the request and at the response registers, two each unless the
# level sets fewer
set port_groups 2
if {[info exists ::env(SPARE_PORT_GROUPS)]} {
  set port_groups $::env(SPARE_PORT_GROUPS)
}
lappend spare_sites [list request y $port_groups {{^s0_data} {^s1_input}}]
lappend spare_sites {*}{
  {forwarding  x 1 {{^s2_operand} {^s2_addend} {^written_sum}}}
  {control     y 1 {{^s[0-4]_(valid|row|emit|accumulate)} {^(result|written)_(valid|row|emit)} {^u_gate_}}}
}
lappend spare_sites [list response y $port_groups {{^rsp_}}]
source [file dirname [info script]]/../common/spare_cells.tcl

source [file dirname [info script]]/../common/save_placement.tcl
