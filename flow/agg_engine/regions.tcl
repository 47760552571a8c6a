# ============================================================================
# regions.tcl : placement regions at mid-column and at the north end
# ============================================================================
# The register map, the core side of the ring crossing, the ingress controls
# and the core reset are held in the west strip just below the mid channel,
# where the flit controls and the core clock enter. The slot state is left
# free: held to the strip, its read multiplexers stretched over a hundred
# microns, while anchored by the registers it settles over the mid channel
# by itself. The ring_clk flops are held in the channel above the last slice,
# under the ring pins. Both regions are inclusive, so their members stay
# inside and other cells may share the room.

source [file dirname [info script]]/column.tcl
source [file dirname [info script]]/netlist.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set slices [slice_instances]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

proc add_region {name box members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lassign $box lx ly ux uy
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 915 [format "Region %s: %d cells in %.1f x %.1f um" $name [llength $members] \
    [expr {($ux - $lx) / double($dbu)}] [expr {($uy - $ly) / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Control at mid-column
# ----------------------------------------------------------------------------
set members {}
set area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set core_side 0
  if {[string match u_ring.* $name] && [$inst findITerm CLK] ne "NULL"} {
    set core_side [expr {[clock_port [$inst findITerm CLK]] eq "core_clk"}]
  }
  if {[regexp {^u_(registers|core_reset_sync|core_reset_stretch)\.} $name] || $core_side ||
      ([string match u_ingress.* $name] && ![string match u_ingress.g_slice* $name])} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Members at a twelfth of the room, which the middle slices' registers share
set west_lx [$core xMin]
set west_ux [expr {[[[lindex $slices 0] getBBox] xMin] - $halo_x}]
set height  [expr {round(12.0 * $area / ($west_ux - $west_lx))}]
set below   [lindex $slices [expr {[llength $slices] / 2 - 1}]]
set top     [[$below getBBox] yMax]
add_region mid_column [list $west_lx [expr {$top - $height}] $west_ux $top] $members

# ----------------------------------------------------------------------------
# Ring node at the north end
# ----------------------------------------------------------------------------
set members {}
foreach flop [engine_flops] {
  if {[clock_port [$flop findITerm CLK]] eq "ring_clk"} {
    lappend members $flop
  }
}
set top [[[lindex $slices end] getBBox] yMax]
add_region ring_node [list [$core xMin] [expr {$top + $halo_y}] [$core xMax] [$core yMax]] $members
