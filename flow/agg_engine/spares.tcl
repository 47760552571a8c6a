# ============================================================================
# spares.tcl : spare cell groups and revision ties of the engine
# ============================================================================
# Along the ingress strip with the dispatch registers beside each slice,
# along the collector strip, at the result controls that cross the mid
# channel, at the slot state at mid-column, at the ring node and at the
# register map. The register map has groups of its own, sized for two
# changes of release 1.2's size, and the strips fewer, which stray groups
# fill in where needed.

set spare_sites {
  {ingress     y 9  {{^u_ingress\.} {^u_dispatch\.}}}
  {collector   y 14 {{^u_collector\.g_slice}}}
  {result      x 2  {{^u_collector\.(valid|sideband)_pipe}}}
  {slot_state  y 5  {{^u_slot_state\.}}}
  {ring        y 1  {{^u_ring\.}}}
  {registers   x 6  {{^u_registers\.}}}
}
source [file dirname [info script]]/../common/spare_cells.tcl

# ----------------------------------------------------------------------------
# Places held
# ----------------------------------------------------------------------------
# The engine's rows at the north end and beside the slices are full, so
# legalizing moved some groups far from the logic they were set beside (a
# trial of release 1.2's netlist moved group 43 by 28 um and group 41 by
# 57 um, and left a ring node register 31.8 um from every group). Each
# group is therefore held where it was set, moved to the nearest row place
# within 12 um that clears the slices, the tap cells and the cells held
# before it, and the legalizer moves the logic around it instead.
proc find_place {block x y width} {
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] &&
        [$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set reach [expr {12 * [$block getDbUnitsPerMicron]}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach || [$box xMax] - [$box xMin] < $width} continue
    set step [[$row getSite] getWidth]
    set top [$box yMax]
    set start [expr {[$box xMin] + (max(0, min($x, [$box xMax] - $width) - [$box xMin]) / $step) * $step}]
    for {set shift 0} {$shift * $step < $reach} {incr shift} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $shift * $step}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set free 1
        foreach obstacle $obstacles {
          lassign $obstacle ox0 oy0 ox1 oy1
          if {$left < $ox1 && $left + $width > $ox0 && [$box yMin] < $oy1 && $top > $oy0} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set distance [expr {abs($left + $width / 2 - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $left [$box yMin] [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 938 [format "No free row place within 12 um of (%.1f, %.1f) um" \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  }
  lrange $best 1 end
}

proc hold_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group] && [$inst getPlacementStatus] ne "FIRM"} {
      dict lappend groups $group $inst
    }
  }
  dict for {group cells} $groups {
    set cells [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $cells]
    lassign [[lindex $cells 0] getLocation] x y
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [find_place $block [expr {$x + $width / 2}] $y $width] x y orient
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
  }
}

proc group_centres {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend cells $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set centres {}
  dict for {group points} $cells {
    lappend centres [mean $points]
  }
  return $centres
}

proc logic_centres {block} {
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
        [regexp "^(?:$::env(SPARE_BUFFER_NAMES))\$" [$inst getName]]} continue
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  }
  return $logic
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------
# Global placement leaves the tie that a bit does not read wherever there is
# room, since nothing pulls it, and holds the other inside the register
# map's region. Both ties of each bit are taken out of the region, set side
# by side on the free row place nearest the loads of the tie that the bit
# reads and held there, so that either is one short wire from them.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc hold_ties {block} {
  set pairs {}
  foreach inst [$block getInsts] {
    if {[regexp "^$::env(REVISION_TIE_NAMES)\$" [string map {\\ ""} [$inst getName]] -> bit level]} {
      dict set pairs $bit $level $inst
    }
  }
  if {[dict size $pairs] != $::env(REVISION_BITS)} {
    utl::error FLW 946 "[dict size $pairs] revision bits placed, $::env(REVISION_BITS) expected"
  }
  dict for {bit pair} $pairs {
    set read {}
    set other {}
    foreach level {high low} {
      if {![dict exists $pair $level]} {
        utl::error FLW 946 "Revision bit $bit lost its $level tie"
      }
      set inst [dict get $pair $level]
      set net [output_net $inst]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend read $inst
      } else {
        lappend other $inst
      }
    }
    if {[llength $read] != 1} {
      utl::error FLW 947 "Revision bit $bit reads [llength $read] of its two ties"
    }
    set loads {}
    foreach iterm [[output_net [lindex $read 0]] getITerms] {
      if {![$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set cells [concat $read $other]
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
    }
    lassign [mean $loads] x y
    set height [[[lindex $read 0] getMaster] getHeight]
    lassign [find_place $block $x [expr {$y - $height / 2}] $width] x y orient
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
  }
  utl::info FLW 948 "Revision ties: [dict size $pairs] pairs held beside the loads of the tie that each bit reads"
}

hold_ties $block

# ----------------------------------------------------------------------------
# Groups held and stray logic
# ----------------------------------------------------------------------------
# Global placement leaves some cells over the slices, and a stray group set
# beside one of them is wasted, so stray groups are placed on the legal
# places alone (SPARE_STRAYS_LEGALIZED). The flow's repair and legalizing
# after this step still move cells by up to about 1.2 um, so stray groups
# are added until every cell is within reach less SPARE_STRAY_MARGIN.
set reach [expr {round(($::env(SPARE_MAX_DISTANCE) - $::env(SPARE_STRAY_MARGIN)) * $dbu)}]
hold_groups $block
detailed_placement
while {1} {
  set centres [group_centres $block]
  set worst {}
  foreach centre [logic_centres $block] {
    set distance [lindex [nearest $centre $centres] 0]
    if {$worst eq "" || $distance > [lindex $worst 0]} {
      set worst [list $distance {*}$centre]
    }
  }
  if {$worst eq "" || [lindex $worst 0] <= $reach} break
  if {$index >= $::env(SPARE_GROUPS) + $::env(SPARE_STRAY_GROUPS)} {
    utl::error FLW 936 [format "Logic %.1f um from every legal spare group with the stray budget spent" \
      [expr {double([lindex $worst 0]) / $dbu}]]
  }
  lassign $worst -> x y name
  add_group $index $x $y $mix $tie_master
  utl::info FLW 937 [format "Spare group %02d for stray logic on the legal places, at (%.1f, %.1f) um, beside %s" \
    $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name]
  incr index
  hold_groups $block
  detailed_placement
}
global_connect

source [file dirname [info script]]/../common/save_placement.tcl
