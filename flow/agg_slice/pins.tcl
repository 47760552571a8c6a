# ============================================================================
# pins.tcl : slice pins by interface edge
# ============================================================================
# Request pins on the west edge, response pins on the east, clock and scan on
# the south with the clock at the centre. The flow sources this file inside a
# procedure, so the procedures below take what they need as arguments.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

set corner_clear 3.0

# M4 and M5 tracks share this pitch and offset
proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

# Pin shape, 0.24 um deep from the edge on a track of minimum width
proc put_pin {name side along} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set along [on_track $along]
  switch $side {
    west  { place_pin -pin_name $name -layer M4 -location [list [expr {[$die xMin] / double($dbu)}] $along] -pin_size {0.240 0.024} -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] $along] -pin_size {0.240 0.024} -force_to_die_boundary }
    south { place_pin -pin_name $name -layer M5 -location [list $along [expr {[$die yMin] / double($dbu)}]] -pin_size {0.024 0.240} -force_to_die_boundary }
  }
}

# Ports named by pattern, in bit order
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Pins spread evenly along a side between two coordinates
proc spread_pins {names side low high} {
  set step  [expr {($high - $low) / double([llength $names])}]
  set index 0
  foreach name $names {
    put_pin $name $side [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
}

# ----------------------------------------------------------------------------
# West : request
# ----------------------------------------------------------------------------
# Data bits fill the lower part of the edge, the row and controls the upper
# part, nearer the macros that take the address.
set west_low  [expr {$die_ly + $corner_clear}]
set west_high [expr {$die_uy - $corner_clear}]
set west_split [expr {$west_low + 0.75 * ($west_high - $west_low)}]
spread_pins [ports_like {req_data*}] west $west_low $west_split
spread_pins [ports_like {core_rst_n req_valid req_accumulate req_emit req_row*}] west $west_split $west_high

# ----------------------------------------------------------------------------
# East : response
# ----------------------------------------------------------------------------
spread_pins [ports_like {rsp_valid rsp_data*}] east $west_low $west_high

# ----------------------------------------------------------------------------
# South : clock and scan
# ----------------------------------------------------------------------------
set centre [expr {($die_lx + $die_ux) / 2.0}]
put_pin core_clk south $centre
put_pin scan_en  south [expr {$centre + 2.0}]

# Chain i runs in the i-th quarter of the width, from scan_in[i] on its
# left to scan_out[i] on its right.
set chains  [llength [ports_like {scan_in*}]]
set quarter [expr {($die_ux - $die_lx) / double($chains)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [expr {$die_lx + $chain * $quarter}]
  put_pin "scan_in\[$chain\]"  south [expr {$start + 0.25 * $quarter}]
  put_pin "scan_out\[$chain\]" south [expr {$start + 0.75 * $quarter}]
}
