# ============================================================================
# outline.tcl : engine die and core from the slice size
# ============================================================================
# Prints the die or core box in microns for the flow's DIE_AREA and
# CORE_AREA. Words: SLICE_LEF die|core

lassign $argv lef which

set file [open $lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $file] -> slice_width slice_height
close $file

set slices  $::env(ENGINE_SLICES)
set channel $::env(ENGINE_CHANNEL)
set margin  $::env(ENGINE_MARGIN)

# Slice origins step on the grid where rows meet the M4 and M5 tracks, as in
# column.tcl, with a channel below the first slice and above the last.
set step_x 0.432
set step_y 2.160
set bottom [expr {ceil($channel / $step_y) * $step_y}]
set pitch  [expr {ceil(($slice_height + $channel) / $step_y) * $step_y}]
set west   [expr {ceil($::env(ENGINE_WEST_STRIP) / $step_x) * $step_x}]

# Core on whole sites and rows
set site_width 0.054
set row_height 0.270
set core_width  [expr {$west + $slice_width + $::env(ENGINE_EAST_STRIP)}]
set core_height [expr {2 * $bottom + ($slices - 1) * $pitch + $slice_height}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Margin on the same grid
set margin_x [expr {ceil($margin / $step_x) * $step_x}]
set margin_y [expr {ceil($margin / $step_y) * $step_y}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

switch $which {
  die  { puts [format "0 0 %.3f %.3f" $die_width $die_height] }
  core { puts [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] }
}
