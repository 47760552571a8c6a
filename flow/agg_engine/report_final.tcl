# ============================================================================
# report_final.tcl : extracted timing and slice clock arrivals
# ============================================================================
source [file dirname [info script]]/../common/report_final.tcl

# ----------------------------------------------------------------------------
# Slice clock arrivals
# ----------------------------------------------------------------------------
# Arrival at each slice's clock pin, midway between early and late, and the
# spread between slices, on the extracted wires
source [file dirname [info script]]/column.tcl

set report [open $::env(REPORTS_DIR)/6_slice_clock.rpt w]
foreach scene {slow fast} {
  set arrivals {}
  foreach slice [slice_instances] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins [$slice getName]/core_clk]]
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set arrival [expr {($early + $late) / 2.0}]
    lappend arrivals $arrival
    puts $report [format "%-5s %-10s %7.1f ps" $scene [$slice getName] $arrival]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts $report [format "%-5s spread %.1f ps" $scene $spread]
  utl::info FLW 922 [format "Slice clock pin spread %.1f ps at %s" $spread $scene]
}
close $report
