# ============================================================================
# agg_engine_layout.sdc : engine constraints for layout
# ============================================================================
# Read by the layout flow from the clock tree on. Sign-off reads the files of
# the two modes instead.

source constraints/agg_engine_func.sdc

# ----------------------------------------------------------------------------
# core_clk : port references of sign-off
# ----------------------------------------------------------------------------
# The flow times both corners at once, and at_mean_arrival then picks the
# register nearest the mean of both. Sign-off times one corner a session and
# picks the register nearest that corner's mean. The minimum delays count
# here from the register nearest the fast corner's mean and the maximum
# delays from the one nearest the slow corner's, as sign-off's do, so that
# the hold repair needs no margin for another reference.
proc reference_register {clock scene} {
  set mean [mean_clock_arrival $clock $scene]
  set best {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
    set gap [expr {abs(($early + $late) / 2.0 - $mean)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $pin]
    }
  }
  lindex $best 1
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set early_outside [list -clock core_clk -reference_pin [reference_register core_clk fast]]
  set late_outside  [list -clock core_clk -reference_pin [reference_register core_clk slow]]

  set_input_delay  {*}$late_outside  -max 500 $ingress_ports
  set_input_delay  {*}$early_outside -min 0   $ingress_ports
  set_output_delay {*}$late_outside  -max 500 [get_ports in_ready]
  set_output_delay {*}$early_outside -min 0   [get_ports in_ready]
  set_output_delay {*}$late_outside  -max 560 $egress_ports
  set_output_delay {*}$early_outside -min 0   $egress_ports
  set_input_delay  {*}$late_outside  -max 100 $core_scan_in
  set_input_delay  {*}$early_outside -min 0   $core_scan_in
  set_output_delay {*}$late_outside  -max 100 $core_scan_out
  set_output_delay {*}$early_outside -min 0   $core_scan_out
}

# ----------------------------------------------------------------------------
# core_clk : slice inputs
# ----------------------------------------------------------------------------
# The flow's hold slack at the req_ pins of the slices read up to 12.7 ps
# above sign-off's at global routing, against at most 8.3 ps on the other
# repaired endpoints (plan, section 10.7.1). The slices' clock pins take
# 4 ps more hold uncertainty here, so that with the flow's hold margin of
# 9 ps those paths are repaired to 13 ps.
set_clock_uncertainty -hold 12 [get_pins u_slice_*/core_clk]
