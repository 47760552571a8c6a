# ============================================================================
# register_arrivals.tcl : clock arrivals of register groups
# ============================================================================
# Environment: RA_DB, RA_LIBS, RA_SPEF, RA_SDC (from the project root),
# RA_CLOCK, RA_GROUPS (pairs of a label and a clock pin pattern). Prints the
# earliest, mean and latest arrival of each group from the mean of the
# clock's registers, midway between early and late, in ps.

proc fail {message} {
  puts "register_arrivals: FAIL, $message"
  exit 1
}

foreach name {RA_DB RA_LIBS RA_SPEF RA_SDC RA_CLOCK RA_GROUPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(RA_DB) $::env(RA_LIBS) $::env(RA_SPEF) $::env(RA_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

foreach lib $::env(RA_LIBS) {
  read_liberty $lib
}
read_db $::env(RA_DB)
read_spef $::env(RA_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RA_SDC)
set_propagated_clock [all_clocks]

set clock $::env(RA_CLOCK)
set mean [mean_clock_arrival $clock]
puts [format "register_arrivals: %s mean %.1f ps" $clock $mean]
foreach {label pattern} $::env(RA_GROUPS) {
  set arrivals {}
  foreach pin [get_pins -quiet $pattern] {
    with_output_to_variable text [list report_arrival -digits 3 [get_full_name $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0 - $mean}]
  }
  if {![llength $arrivals]} {
    fail "$pattern matches no pin"
  }
  set arrivals [lsort -real $arrivals]
  puts [format "register_arrivals: %-28s %4d %+7.1f %+7.1f %+7.1f" $label [llength $arrivals] [lindex $arrivals 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
}
