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
set core_ux [expr {[$core xMax] / double($dbu)}]
set slot    [expr {($core_ux - $core_lx) / $pairs}]

# Top edge flush with the core, lowered to the next place at which the pins
# lie on the tracks of their layer, where alone the router reaches them
set master [[lindex $macros 0 1] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set grid [$block findTrackGrid [$pin_box getTechLayer]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set y_dbu [expr {[$core yMax] - [$master getHeight]}]
set y_dbu [expr {$y_dbu - ($y_dbu + $pin_centre - $track_origin) % $track_step}]
set y [expr {$y_dbu / double($dbu)}]

# The tracks of the layer above set how the router reaches the pins. With a
# track across a pin, it lands a via there whose pad reaches the macro's
# supply rails just inside the edge, and with the pins midway between tracks
# it crowds the vias onto the track beside the edge. Each macro therefore
# moves by up to four sites so that a track passes three eighths of a pitch
# west of its pins' centre, the offset at which the pins routed clean.
set above [[ord::get_db_tech] findRoutingLayer [expr {[[$pin_box getTechLayer] getRoutingLevel] + 1}]]
lassign [[$block findTrackGrid $above] getGridPatternX 0] above_origin above_count above_step
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

proc between_tracks {x pin_offset origin step site} {
  foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
    set candidate [expr {$x + $shift * $site}]
    set error [expr {abs(($candidate + $pin_offset - $origin) % $step - 3 * $step / 8)}]
    if {![info exists best_error] || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

set pin_channel [expr {$slot - 2 * $width - 2 * $halo}]
utl::info FLW 903 [format "Macro pin channel %.2f um" $pin_channel]

set site_dbu [expr {round($site_width * $dbu)}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set centre [expr {$core_lx + ($pair + 0.5) * $slot}]
  set west_x [expr {$core_lx + round(($centre - 0.5 * $pin_channel - $width - $core_lx) / $site_width) * $site_width}]
  set east_x [expr {$west_x + $width + $pin_channel}]
  set west_dbu [between_tracks [expr {round($west_x * $dbu)}] [expr {[$master getWidth] - $pin_x}] \
    $above_origin $above_step $site_dbu]
  set east_dbu [between_tracks [expr {round($east_x * $dbu)}] $pin_x $above_origin $above_step $site_dbu]
  set west [lindex $macros [expr {2 * $pair}] 1]
  set east [lindex $macros [expr {2 * $pair + 1}] 1]
  place_macro -macro_name [$west getName] -location [list [expr {$west_dbu / double($dbu)}] $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {$east_dbu / double($dbu)}] $y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}
