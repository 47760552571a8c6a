# ============================================================================
# clock_gate_liberty.tcl : clock gate libraries without GCLK arc conditions
# ============================================================================

proc open_liberty {file} {
  set channel [open $file r]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  return $channel
}

# Copies a library without the when and sdf_cond lines of the timing groups
# of clock gate outputs. Returns the conditions removed for each gate cell.
proc ungated_copy {source target} {
  set input  [open_liberty $source]
  set output [open $target w]
  set depth 0
  set cell ""
  set gate ""
  set gate_pin -1
  set timing -1
  set removed {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
      set cell_depth $depth
    }
    if {$cell ne "" && [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
      set gate $cell
      dict set removed $gate 0
    }
    if {$gate ne "" && [regexp {^\s*clock_gate_out_pin\s*:\s*true} $line]} {
      set gate_pin [expr {$depth - 1}]
    }
    if {$gate_pin >= 0 && [regexp {^\s*timing\s*\(} $line]} {
      set timing $depth
    }
    if {$timing >= 0 && $depth == $timing + 1 && [regexp {^\s*(when|sdf_cond)\s*:} $line -> key]} {
      if {$key eq "when"} {
        dict incr removed $gate
      }
      continue
    }
    puts $output $line

    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing >= 0 && $depth <= $timing} { set timing -1 }
    if {$gate_pin >= 0 && $depth <= $gate_pin} { set gate_pin -1 }
    if {$cell ne "" && $depth <= $cell_depth} {
      set cell ""
      set gate ""
    }
  }
  close $input
  close $output
  return $removed
}
