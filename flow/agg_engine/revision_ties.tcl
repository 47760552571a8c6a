# ============================================================================
# revision_ties.tcl : revision register ties held through layout
# ============================================================================
# The floorplan's dead logic removal would drop the tie that a bit does not
# read, and its tie fanout repair would replace the other, so both ties and
# their nets are made dont_touch before either step runs.

set block [ord::get_db_block]
set ties  {}
foreach inst [$block getInsts] {
  if {![regexp "^$::env(REVISION_TIE_NAMES)\$" [string map {\\ ""} [$inst getName]] -> bit level]} continue
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    utl::error FLW 942 "Revision tie [$inst getName] drives no net"
  }
  $inst setDoNotTouch 1
  [$output getNet] setDoNotTouch 1
  dict set ties $bit $level [$inst getName]
}

for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
  foreach level {high low} {
    if {![dict exists $ties $bit $level]} {
      utl::error FLW 943 "Revision bit $bit has no $level tie"
    }
  }
}
if {[dict size $ties] != $::env(REVISION_BITS)} {
  utl::error FLW 945 "[dict size $ties] revision bits found, $::env(REVISION_BITS) expected"
}
utl::info FLW 944 "Revision ties: $::env(REVISION_BITS) bits with a high and a low tie each, held dont_touch"
