# ============================================================================
# ingress_branches.tcl : each ingress port's branches and their hold cells
# ============================================================================
# Environment: IB_DB, IB_LIBS, IB_SPEF, IB_SDC (from the project root),
# IB_DELAY (min or max), IB_PORTS (port patterns), IB_CELLS (a pattern of the
# hold cells' names), IB_OUT. Writes one row an endpoint of each port: port,
# endpoint, slack, the hold cells on the path and their cell delay, in ps.

proc fail {message} {
  puts "ingress_branches: FAIL, $message"
  exit 1
}

foreach name {IB_DB IB_LIBS IB_SPEF IB_SDC IB_DELAY IB_PORTS IB_CELLS IB_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set delay $::env(IB_DELAY)
if {$delay ni {max min}} {
  fail "IB_DELAY is '$delay', not max or min"
}
foreach file [concat $::env(IB_DB) $::env(IB_LIBS) $::env(IB_SPEF) $::env(IB_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

foreach library $::env(IB_LIBS) {
  read_liberty $library
}
read_db $::env(IB_DB)
read_spef $::env(IB_SPEF)
set ::clock_tree_built 1
read_sdc $::env(IB_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
set out [open $::env(IB_OUT) w]
puts $out "port\tendpoint\tslack_ps\thold_cells\thold_delay_ps"
set rows 0
foreach pattern $::env(IB_PORTS) {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    fail "no port matches $pattern"
  }
  foreach port $ports {
    set paths [find_timing_paths -path_delay $delay -from $port -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      fail "no path from [get_full_name $port]"
    }
    foreach path $paths {
      set cells {}
      set cell_delay 0.0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set instance [get_name [get_cells -quiet -of_objects $pin]]
        if {$previous ne "" && [string match $::env(IB_CELLS) $instance] && [get_property $pin direction] eq "output"} {
          lappend cells $instance
          set cell_delay [expr {$cell_delay + $arrival - $previous}]
        }
        set previous $arrival
      }
      puts $out [format "%s\t%s\t%.1f\t%s\t%.1f" [get_full_name $port] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [join $cells ,] $cell_delay]
      incr rows
    }
  }
}
close $out
if {!$rows} {
  fail "no path timed"
}
puts "ingress_branches: $rows endpoints written to $::env(IB_OUT)"
