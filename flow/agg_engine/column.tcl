# ============================================================================
# column.tcl : slice positions in the column
# ============================================================================
# Slice k stands one pitch above slice k-1, with a channel below slice 0.
# Origins step on a grid of 0.432 um in x and 2.16 um in y, where sites and
# rows meet the M4 and M5 tracks, so the slice pins stay on the engine's
# tracks. outline.tcl sizes the core by the same rule.

proc slice_master {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      return [$inst getMaster]
    }
  }
  utl::error FLW 910 "No slice instance found"
}

# Slice instances by index, from their names
proc slice_instances {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {_([0-9]+)$} [$inst getName] -> index]} {
      lappend slices [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
}

# Lower left corner of slice k in microns
proc slice_origin {index} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set step_x 0.432
  set step_y 2.160
  set height  [expr {[[slice_master] getHeight] / double($dbu)}]
  set channel $::env(ENGINE_CHANNEL)
  set bottom  [expr {ceil($channel / $step_y) * $step_y}]
  set pitch   [expr {ceil(($height + $channel) / $step_y) * $step_y}]
  set west    [expr {ceil($::env(ENGINE_WEST_STRIP) / $step_x) * $step_x}]
  set x [expr {[$core xMin] / double($dbu) + $west}]
  set y [expr {[$core yMin] / double($dbu) + $bottom + $index * $pitch}]
  return [list $x $y]
}
