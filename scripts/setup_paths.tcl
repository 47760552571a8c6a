# ============================================================================
# setup_paths.tcl : worst setup paths at SS with their delays
# ============================================================================
# Run from the project root with SP_DB, SP_LIBS, SP_SDC, SP_OUT and
# SP_PARASITICS (placement, global_routing or a SPEF file) set. Every
# endpoint's worst path is written, worst first, and after them the worst
# paths of the endpoints behind each pin pattern of SP_THROUGH. Estimates
# take the wire values of PLATFORM_DIR/setRC.tcl and keep ideal clocks, as
# the flow does before its clock tree.

proc fail {message} {
  puts "setup_paths: FAIL, $message"
  exit 1
}

foreach name {SP_DB SP_LIBS SP_SDC SP_OUT SP_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set parasitics $::env(SP_PARASITICS)
set estimated  [expr {$parasitics in {placement global_routing}}]
foreach file [concat $::env(SP_DB) $::env(SP_LIBS) $::env(SP_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
if {!$estimated && ![file isfile $parasitics]} {
  fail "$parasitics is neither an estimate nor a file"
}

# ----------------------------------------------------------------------------
# Layout, parasitics and constraints
# ----------------------------------------------------------------------------
foreach lib $::env(SP_LIBS) {
  read_liberty $lib
}
read_db $::env(SP_DB)

if {$estimated} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$parasitics
  read_sdc $::env(SP_SDC)
} else {
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SP_SDC)
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Path table
# ----------------------------------------------------------------------------
proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
}

# Each point's increment is a cell delay where the point is a cell's output
# and a wire delay where it is a load pin. Each search's paths are written
# before the next search runs, because find_timing_paths frees the paths of
# the one before and the timer crashes on reading them.
proc write_paths {out kind paths} {
  set seen [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $endpoint]} continue
    dict set seen $endpoint 1
    incr ::written
    set points   [get_property $path points]
    set previous ""
    set cells    0
    set cell_ps  0.0
    set wire_ps  0.0
    set fanout   0
    set through  {}
    foreach point $points {
      set pin     [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set step [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          incr cells
          set cell_ps [expr {$cell_ps + $step}]
          set net [get_nets -quiet -of_objects $pin]
          if {[llength $net]} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            if {$loads > $fanout} { set fanout $loads }
          }
          set cell   [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          if {[regexp {^(ICG|fakeregfile|agg_slice)} $master]} {
            lappend through [get_full_name $cell]
          }
        } else {
          set wire_ps [expr {$wire_ps + $step}]
        }
      }
      set previous $arrival
    }
    puts $out [join [list $kind [format %.1f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] $endpoint \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
      $cells [format %.1f $cell_ps] [format %.1f $wire_ps] $fanout \
      [format %.1f [get_property [lindex $points 0] arrival]] [expr {[llength $through] ? [join $through ,] : "-"}]] \t]
  }
}

set out [open $::env(SP_OUT).new w]
puts $out "# db $::env(SP_DB)"
puts $out "# parasitics $parasitics, constraints $::env(SP_SDC)"
puts $out [join {kind slack_ps startpoint endpoint start_clock end_clock cells cell_ps wire_ps max_fanout start_ps through} \t]
set written 0

# ----------------------------------------------------------------------------
# Worst path of each endpoint
# ----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
             -unique_paths_to_endpoint -sort_by_slack]
if {![llength $paths]} {
  fail "no setup path found"
}
set worst_ps [format %.1f [get_property [lindex $paths 0] slack]]
set best_ps  [format %.1f [get_property [lindex $paths end] slack]]
write_paths $out endpoint $paths

# ----------------------------------------------------------------------------
# Worst path of each endpoint behind a pin pattern
# ----------------------------------------------------------------------------
set through_patterns {}
if {[info exists ::env(SP_THROUGH)]} {
  set through_patterns $::env(SP_THROUGH)
}
foreach pattern $through_patterns {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    fail "SP_THROUGH pattern $pattern matches no pin"
  }
  set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $paths]} {
    fail "no setup path through $pattern"
  }
  write_paths $out "through $pattern" $paths
}
close $out
file rename -force $::env(SP_OUT).new $::env(SP_OUT)
puts "setup_paths: $written paths, endpoints from $worst_ps to $best_ps ps written to $::env(SP_OUT)"
