# ============================================================================
# spare_cells.tcl : spare cell groups placed along the data flow
# ============================================================================
# Sourced after global placement by each level's spares.tcl, which sets
# spare_sites to a list of {site axis groups patterns}. The members of a
# site are the placed cells whose names, without escapes, match one of its
# regular expressions. They are sorted along the axis and cut into equal
# shares, and each share gets one group beside its most central member.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set mix {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "Spare cell $name is not in the libraries"
  }
  lappend mix $master
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  utl::error FLW 931 "Tie cell $::env(SPARE_TIE_CELL) is not in the libraries"
}

# ----------------------------------------------------------------------------
# Site members
# ----------------------------------------------------------------------------
# A pattern of the form pins:REGEXP takes the cells that share a net with
# a pin of a matching macro and stand beside its upper half, within one
# macro width of its sides. That is the far end of its pin channel, away
# from the mouth, where the lane buses turn in. The macros' buses reach
# every bank, so the net alone would take them all.
proc site_centres {patterns} {
  set members {}
  foreach pattern $patterns {
    if {[regexp {^pins:(.+)$} $pattern -> macro_pattern]} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] ||
            ![regexp $macro_pattern [string map {\\ ""} [$inst getName]]]} continue
        set macro_box [$inst getBBox]
        set reach [$macro_box getDX]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          foreach other [$net getITerms] {
            set cell [$other getInst]
            set box [$cell getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![[$cell getMaster] isBlock] && $y >= [$macro_box yCenter] && $y <= [$macro_box yMax] &&
                $x >= [$macro_box xMin] - $reach && $x <= [$macro_box xMax] + $reach} {
              dict set members [$cell getName] $cell
            }
          }
        }
      }
      continue
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
        dict set members [$inst getName] $inst
      }
    }
  }

  set centres {}
  foreach inst [dict values $members] {
    if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                          [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres
}

# ----------------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------------
# The cells are set side by side on the row nearest the centre, and the
# detailed placer legalizes them with the rest. The tie cell's net feeds
# every input, so no spare floats, and no output is connected.
proc add_group {index x y mix tie_master} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set site   [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set row_h  [$site getHeight]
  set prefix [format spare_g%02d $index]

  set width [$tie_master getWidth]
  foreach master $mix {
    incr width [$master getWidth]
  }
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_h) * $row_h}]
  set y [expr {min($y, [$core yMax] - $row_h)}]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
  set net [odb::dbNet_create $block ${prefix}_tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set cells [list $tie]

  set count {}
  foreach master $mix {
    regexp {^([A-Z0-9]+?)x} [$master getName] -> kind
    set kind [string tolower $kind]
    dict incr count $kind
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[expr {[dict get $count $kind] - 1}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend cells $inst
  }

  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }

  # Spare flops stay free of dont_touch, which the clock tree builder
  # stops on. Their clock input is on the tie net, so no tree reaches them.
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1
  return $cells
}

# ----------------------------------------------------------------------------
# Groups along each site
# ----------------------------------------------------------------------------
# Each group starts at the mean of an equal share of the site's members
# along its axis. Where SPARE_SETTLE_ROUNDS is set, the places then settle
# on the members nearest to them over that many rounds, so that each group
# serves one cluster of its site's logic.
proc nearest {point points} {
  lassign $point x y
  set best {}
  set index 0
  foreach candidate $points {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
    incr index
  }
  return $best
}

proc mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set index 0
set placed {}
foreach entry $spare_sites {
  lassign $entry site axis groups patterns

  set centres [site_centres $patterns]
  if {[llength $centres] < $groups} {
    utl::error FLW 932 "Spare site $site matches [llength $centres] cells"
  }
  set centres [lsort -integer -index [expr {$axis eq "x" ? 0 : 1}] $centres]
  set means {}
  set clusters {}
  for {set share 0} {$share < $groups} {incr share} {
    set first [expr {($share * [llength $centres]) / $groups}]
    set last  [expr {(($share + 1) * [llength $centres]) / $groups - 1}]
    lappend clusters [lrange $centres $first $last]
    lappend means [mean [lindex $clusters end]]
  }
  for {set round 0} {$round < $::env(SPARE_SETTLE_ROUNDS)} {incr round} {
    set clusters [lrepeat $groups {}]
    foreach centre $centres {
      set owner [lindex [nearest $centre $means] 1]
      lset clusters $owner [concat [lindex $clusters $owner] [list $centre]]
    }
    set means [lmap cluster $clusters old $means {
      expr {[llength $cluster] ? [mean $cluster] : $old}
    }]
  }

  # Each group goes beside the member nearest its place, so it lands among
  # the logic and never on a macro or a slice
  foreach place $means cluster $clusters {
    lassign [lindex $centres [lindex [nearest $place $centres] 1]] x y
    add_group $index $x $y $mix $tie_master
    lappend placed [list $x $y]
    utl::info FLW 933 [format "Spare group %02d at %s: (%.1f, %.1f) um, %d cells in its cluster" \
      $index $site [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $cluster]]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Stray logic
# ----------------------------------------------------------------------------
# A synthesized cell that the placer set apart from its unit, in a channel
# say, gets a group of its own while any stays farther than the planned
# distance from every group. Buffers, which synthesis and
# layout add along long wires, are not logic for this purpose. A level
# that sets SPARE_STRAYS_LEGALIZED to 1 places its stray groups after
# legalizing instead, since global placement leaves some cells over the
# macros, and groups set beside them are wasted.
set reach [expr {$::env(SPARE_MAX_DISTANCE) * $dbu}]
set strays_now [expr {![info exists ::env(SPARE_STRAYS_LEGALIZED)] || !$::env(SPARE_STRAYS_LEGALIZED)}]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] ||
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
      [regexp "^(?:$::env(SPARE_BUFFER_NAMES))\$" [$inst getName]]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}
while {$strays_now} {
  set worst {}
  foreach centre $logic {
    set distance [lindex [nearest $centre $placed] 0]
    if {$worst eq "" || $distance > [lindex $worst 0]} {
      set worst [list $distance {*}$centre]
    }
  }
  if {$worst eq "" || [lindex $worst 0] <= $reach || $index > $::env(SPARE_GROUPS) + $::env(SPARE_STRAY_GROUPS)} break
  lassign $worst -> x y name
  add_group $index $x $y $mix $tie_master
  lappend placed [list $x $y]
  utl::info FLW 935 [format "Spare group %02d for stray logic at (%.1f, %.1f) um, beside %s" \
    $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name]
  incr index
}

set strays [expr {$index - $::env(SPARE_GROUPS)}]
if {$strays < 0 || $strays > $::env(SPARE_STRAY_GROUPS)} {
  utl::error FLW 934 "$index spare groups placed, $::env(SPARE_GROUPS) planned and up to $::env(SPARE_STRAY_GROUPS) for stray logic"
}

global_connect
