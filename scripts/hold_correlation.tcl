# ============================================================================
# hold_correlation.tcl : hold slack of every endpoint at FF
# ============================================================================
# Run from the project root with HOLD_DB, HOLD_FAST_LIBS, HOLD_SDC, HOLD_OUT
# and HOLD_PARASITICS (placement, global_routing or a SPEF file) set.
# HOLD_SLOW_LIBS, when set, loads the slow corner as well, as the layout
# flow does. Estimates take the wire values of PLATFORM_DIR/setRC.tcl.
# HOLD_CHANGED may name a list of cells, one a line (a spare list of
# scripts/eco_assign.py), whose fanout endpoints are marked as changed.

foreach name {HOLD_DB HOLD_FAST_LIBS HOLD_SDC HOLD_OUT HOLD_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_correlation: FAIL, $name is not set"
    exit 1
  }
}
set parasitics $::env(HOLD_PARASITICS)
set estimated  [expr {$parasitics in {placement global_routing}}]

# ----------------------------------------------------------------------------
# Corners and layout
# ----------------------------------------------------------------------------
set corners fast
if {[info exists ::env(HOLD_SLOW_LIBS)] && $::env(HOLD_SLOW_LIBS) ne ""} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HOLD_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HOLD_DB)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Port delays refer to the registers' mean clock arrival, so the constraints
# are read once the clock tree has its wires.
if {$estimated} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
set out [open $::env(HOLD_OUT).new w]
puts $out "# db $::env(HOLD_DB)"
puts $out "# parasitics $parasitics, corners $corners, constraints $::env(HOLD_SDC)"
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] < 4} continue
  set pin [lindex $words 3]
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "hold_correlation: FAIL, no FF arrival of $name at [get_full_name $pin]"
    exit 1
  }
  puts $out [format "# reference %s %s arrival %.1f mean %.1f" $name [get_full_name $pin] \
    [expr {($early + $late) / 2.0}] [mean_clock_arrival $name fast]]
}

# ----------------------------------------------------------------------------
# Worst hold path of each endpoint
# ----------------------------------------------------------------------------
# An endpoint can stand in more than one path group, so the worst is kept.
proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
}

set worst [dict create]
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack    [get_property $path slack]
  if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
  dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
}
if {![dict size $worst]} {
  puts "hold_correlation: FAIL, no hold-checked endpoint"
  exit 1
}

# ----------------------------------------------------------------------------
# Endpoints behind changed cells
# ----------------------------------------------------------------------------
set changed [dict create]
if {[info exists ::env(HOLD_CHANGED)] && $::env(HOLD_CHANGED) ne ""} {
  set channel [open $::env(HOLD_CHANGED) r]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set cell [get_cells -quiet [lindex $line 0]]
    if {![llength $cell]} {
      puts "hold_correlation: FAIL, [lindex $line 0] of $::env(HOLD_CHANGED) is not in the design"
      exit 1
    }
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
      set name [get_full_name $pin]
      if {[dict exists $worst $name]} {
        dict set changed $name 1
      }
    }
  }
  close $channel
}

puts $out "# endpoint slack startpoint start_clock end_clock, then changed endpoints"
dict for {endpoint fields} $worst {
  lassign $fields slack start start_clock end_clock
  puts $out [format "%s %.3f %s %s %s" $endpoint $slack $start $start_clock $end_clock]
}
foreach endpoint [dict keys $changed] {
  puts $out "changed $endpoint"
}
close $out
file rename -force $::env(HOLD_OUT).new $::env(HOLD_OUT)
puts "hold_correlation: [dict size $worst] endpoints, [dict size $changed] changed, in $::env(HOLD_OUT)"
