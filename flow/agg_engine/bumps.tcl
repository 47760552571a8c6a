# ============================================================================
# bumps.tcl : supply bumps as M9 pins
# ============================================================================
# Bumps stand on a 30 um checkerboard centred on the die, VDD where the row
# and column indices add up to an even number and VSS elsewhere. Each bump
# becomes a pin of its net on every M9 strap of that net under its 16 um pad,
# so the bumps are the grid's only feed points.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M9]

set bump_pitch [expr {round(30.0 * $dbu)}]
set pad_half   [expr {round(8.0 * $dbu)}]

set columns [expr {([$die dx] - 2 * $pad_half) / $bump_pitch + 1}]
set rows    [expr {([$die dy] - 2 * $pad_half) / $bump_pitch + 1}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $bump_pitch) / 2}]

# ----------------------------------------------------------------------------
# M9 straps and supply ports
# ----------------------------------------------------------------------------
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend straps($name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  set port($name) $bterm
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
set count 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set pad_lx [expr {$x - $pad_half}]
    set pad_ux [expr {$x + $pad_half}]
    set pad_ly [expr {$y - $pad_half}]
    set pad_uy [expr {$y + $pad_half}]
    foreach strap $straps($name) {
      lassign $strap lx ly ux uy
      set lx [expr {max($lx, $pad_lx)}]
      set ux [expr {min($ux, $pad_ux)}]
      set ly [expr {max($ly, $pad_ly)}]
      set uy [expr {min($uy, $pad_uy)}]
      if {$lx < $ux && $ly < $uy} {
        set pin [odb::dbBPin_create $port($name)]
        odb::dbBox_create $pin $layer $lx $ly $ux $uy
        $pin setPlacementStatus FIRM
      }
    }
    incr count
  }
}
utl::info FLW 911 "Supply bumps: $count on a $columns by $rows checkerboard"
