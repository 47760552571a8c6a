# ============================================================================
# worst_setup_paths.tcl : hold cells on the worst setup paths
# ============================================================================
# Environment: WSP_DB, WSP_LIBS, WSP_SPEF, WSP_SDC (from the project root),
# WSP_CLOCK, WSP_COUNT (paths, one an endpoint), WSP_CELLS (a pattern of the
# hold cells' names). Fails when any of the paths passes a hold cell.

proc fail {message} {
  puts "worst_setup_paths: FAIL, $message"
  exit 1
}

foreach name {WSP_DB WSP_LIBS WSP_SPEF WSP_SDC WSP_CLOCK WSP_COUNT WSP_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(WSP_DB) $::env(WSP_LIBS) $::env(WSP_SPEF) $::env(WSP_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

foreach lib $::env(WSP_LIBS) {
  read_liberty $lib
}
read_db $::env(WSP_DB)
read_spef $::env(WSP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WSP_SDC)
set_propagated_clock [all_clocks]

set count $::env(WSP_COUNT)
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  if {[get_name [get_property $path endpoint_clock]] eq $::env(WSP_CLOCK)} {
    lappend paths $path
  }
}
set paths [lrange $paths 0 [expr {$count - 1}]]
if {[llength $paths] < $count} {
  fail "only [llength $paths] paths of $::env(WSP_CLOCK) found, $count asked for"
}

set crossed 0
foreach path $paths {
  set cells {}
  foreach point [get_property $path points] {
    set instance [get_name [get_cells -quiet -of_objects [get_property $point pin]]]
    if {[string match $::env(WSP_CELLS) $instance] && $instance ni $cells} {
      lappend cells $instance
    }
  }
  if {[llength $cells]} {
    incr crossed
    puts [format "worst_setup_paths: %8.1f ps %-50s %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] $cells]
  }
}
puts [format "worst_setup_paths: %d paths of %s from %.1f to %.1f ps, %d through hold cells" [llength $paths] \
  $::env(WSP_CLOCK) [get_property [lindex $paths 0] slack] [get_property [lindex $paths end] slack] $crossed]
if {$crossed} {
  fail "$crossed of the worst paths pass hold cells"
}
puts "worst_setup_paths: PASS"
