# ============================================================================
# eco_paths.tcl : worst paths through the spares of a metal-only change
# ============================================================================
# Environment: ECO_LEFS, ECO_LIBS, ECO_DEF, ECO_SPEF, ECO_SDC, ECO_USED
# (the spare list of scripts/eco_assign.py), ECO_DELAY (max or min).

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# One path through each spare's output, worst first
set spares {}
set channel [open $::env(ECO_USED) r]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend spares [lindex $line 0]
}
close $channel
if {![llength $spares]} {
  puts "eco_paths: FAIL, $::env(ECO_USED) names no spare"
  exit 1
}

foreach spare $spares {
  set pin [get_pins -quiet $spare/Y]
  if {![llength $pin]} {
    puts "eco_paths: FAIL, $spare/Y is not in the design"
    exit 1
  }
  set paths [find_timing_paths -through $pin -path_delay $::env(ECO_DELAY) -group_path_count 1]
  if {![llength $paths]} {
    puts "eco_paths: FAIL, no timed path through $spare/Y"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "eco_paths: %-22s %-45s %-45s %8.1f ps" $spare \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
report_checks -through [get_pins [lmap spare $spares {string cat $spare /Y}]] -path_delay $::env(ECO_DELAY) \
  -fields {capacitance slew fanout} -digits 1
