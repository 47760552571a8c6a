# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================
# A first placement gives the flop locations. The flops are cut into one
# group a chain from west to east, and each chain climbs the west half of its
# group and comes down the east half, from scan_in[i] to scan_out[i] on the
# south edge. QN of each flop feeds SI of the next.

set block [ord::get_db_block]

global_placement -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops  [lsort -integer -index 0 $flops]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set total  [llength $flops]

# ----------------------------------------------------------------------------
# Port ends
# ----------------------------------------------------------------------------
# The RTL ties each scan output low behind a buffer: the buffer's input moves
# from the tie cell to the last flop of the chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc chain_start {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_chain"]
    $bterm connect $net
  }
  return $net
}

proc chain_end {bterm net} {
  set port_net [$bterm getNet]
  set driver   [driver_of $port_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[driver_of $tie_net] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      odb::dbInst_destroy $tie
    }
    $bterm disconnect
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
    $bterm connect $net
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {($chain * $total) / $chains}]
  set last  [expr {(($chain + 1) * $total) / $chains - 1}]
  set group [lrange $flops $first $last]
  set middle [expr {[llength $group] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $group 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $group $middle end]]]

  set net [chain_start [$block findBTerm "scan_in\[$chain\]"]]
  foreach entry $order {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  chain_end [$block findBTerm "scan_out\[$chain\]"] $net
  utl::info FLW 902 "Scan chain $chain: [llength $order] flops"
}
