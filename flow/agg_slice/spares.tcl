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
  {bank_0      y 1 {{pins:^g_macro\[[01]\]\.}}}
  {bank_1      y 1 {{pins:^g_macro\[[23]\]\.}}}
  {bank_2      y 1 {{pins:^g_macro\[[45]\]\.}}}
  {bank_3      y 1 {{pins:^g_macro\[[67]\]\.}}}
  {request     y 2 {{^s0_data} {^s1_input}}}
  {forwarding  x 1 {{^s2_operand} {^s2_addend} {^written_sum}}}
  {control     y 1 {{^s[0-4]_(valid|row|emit|accumulate)} {^(result|written)_(valid|row|emit)} {^u_gate_}}}
  {response    y 2 {{^rsp_}}}
}
source [file dirname [info script]]/../common/spare_cells.tcl

source [file dirname [info script]]/../common/save_placement.tcl
