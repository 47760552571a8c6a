# ============================================================================
# macros.tcl : register file macros along the north edge
# ============================================================================
# Each bank's two macros face each other across one pin channel: the first
# mirrored (MY) with its pins on the east, the second R0 with its pins on the
# west. The pairs share the north edge of the core in equal slots, back to
# back with their halos touching, and the channel takes what the slot leaves.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

set halo        $::env(MACRO_ROWS_HALO_X)
set row_height  0.270
set site_width  0.054

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
set pairs  [expr {[llength $macros] / 2}]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set slot    [expr {($core_ux - $core_lx) / $pairs}]

# Top edge flush with the core, on the row grid
set master [[lindex $macros 0 1] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set y [expr {$core_ly + floor(($core_uy - $height - $core_ly) / $row_height) * $row_height}]
set pin_channel [expr {$slot - 2 * $width - 2 * $halo}]
utl::info FLW 903 [format "Macro pin channel %.2f um" $pin_channel]

for {set pair 0} {$pair < $pairs} {incr pair} {
  set centre [expr {$core_lx + ($pair + 0.5) * $slot}]
  set west_x [expr {$core_lx + round(($centre - 0.5 * $pin_channel - $width - $core_lx) / $site_width) * $site_width}]
  set east_x [expr {$west_x + $width + $pin_channel}]
  set west [lindex $macros [expr {2 * $pair}] 1]
  set east [lindex $macros [expr {2 * $pair + 1}] 1]
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}
