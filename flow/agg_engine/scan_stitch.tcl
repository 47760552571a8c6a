# ============================================================================
# scan_stitch.tcl : engine scan chains stitched by location
# ============================================================================
# A first placement gives the flop locations. Chains 0 to 7 run on core_clk:
# chain k enters the first chain of slice k from scan_in[k], and from the
# slice's fourth chain runs through its share of the engine's core_clk flops
# to scan_out[k]. Chain 8 takes the ring_clk flops from scan_in[8] to
# scan_out[8]. Each next flop is the nearest one left, and a synchronizer's
# second stage always follows its first, so that no first stage ends a chain
# or feeds any flop but its own second stage. QN of each flop feeds SI of the
# next. The flops with an asynchronous clear have no scan twin and stay out.

source [file dirname [info script]]/column.tcl
source [file dirname [info script]]/netlist.tcl

set block [ord::get_db_block]

global_placement -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A tie cell, and the buffers behind it, that drive nothing else
proc remove_tie {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst  [$driver getInst]
    set input [$inst findITerm A]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      utl::error FLW 914 "[$net getName] is driven by [$inst getName], not a tie"
    }
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL"} {
      remove_tie $input_net
    }
  }
  odb::dbNet_destroy $net
}

# Name of a synchronizer's second stage, given its first
proc second_stage {flop} {
  if {[regexp {^(.*_sync\.stage)1(.*)$} [$flop getName] -> head tail]} {
    return "${head}2$tail"
  }
  return ""
}

# Nearest neighbour order from a start point; a first stage brings its second
proc chain_order {flops start} {
  set second {}
  foreach flop $flops {
    set name [second_stage $flop]
    if {$name ne ""} {
      dict set second [$flop getName] $name
    }
  }
  set followers [dict values $second]
  set left {}
  foreach flop $flops {
    if {[$flop getName] ni $followers} {
      lappend left [concat [centre_of $flop] [list $flop]]
    }
  }
  set order {}
  lassign $start x y
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $left {
      lassign $entry flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y flop
    set left [lreplace $left $best $best]
    lappend order $flop
    if {[dict exists $second [$flop getName]]} {
      set flop [[ord::get_db_block] findInst [dict get $second [$flop getName]]]
      lappend order $flop
      lassign [centre_of $flop] x y
    }
  }
  return $order
}

# SI of each flop in turn from the given net; returns the last output net
proc thread_chain {net order} {
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq "ring_clk"} {
    lappend ring_flops $inst
  } elseif {$clock eq "core_clk"} {
    lappend core_flops $inst
  } else {
    utl::error FLW 912 "Scan flop [$inst getName] has no clock port behind it"
  }
}

# ----------------------------------------------------------------------------
# Core flops shared out by height
# ----------------------------------------------------------------------------
# The slot state and dispatch crowd the middle of the column, so the flops
# nearest each slice would make the middle chains the longest. The flops are
# sorted by height instead and cut into equal shares, and chain k takes the
# k-th share from the bottom. The slices are alike, so the chains come out of
# equal length. A second stage counts with its first, so a share can hold one
# flop more than another.
set followers {}
foreach flop $core_flops {
  set name [second_stage $flop]
  if {$name ne ""} {
    lappend followers $name
  }
}

set units {}
foreach flop $core_flops {
  if {[$flop getName] in $followers} {
    continue
  }
  set members [list $flop]
  set name [second_stage $flop]
  if {$name ne ""} {
    set follower [$block findInst $name]
    if {$follower eq "NULL"} {
      utl::error FLW 916 "Synchronizer stage [$flop getName] has no second stage $name"
    }
    lappend members $follower
  }
  lappend units [list [lindex [centre_of $flop] 1] $members]
}

set slices [slice_instances]
foreach slice $slices {
  set share([$slice getName]) {}
}
set total [llength $core_flops]
set taken 0
foreach unit [lsort -integer -index 0 $units] {
  set members [lindex $unit 1]
  set slice [lindex $slices [expr {$taken * [llength $slices] / $total}]]
  lappend share([$slice getName]) {*}$members
  incr taken [llength $members]
}

# ----------------------------------------------------------------------------
# Chains 0 to 7 on core_clk
# ----------------------------------------------------------------------------
# The port net reaches the slice's first chain as in the RTL, so the slice's
# inputs stay as they were. The engine's flops go between the slice's fourth
# chain and scan_out[k], starting next to the slice's scan pins.
set chain 0
foreach slice $slices {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set slice_output [$slice findITerm "scan_out\[3\]"]
  if {$net eq "NULL" || [$slice_output getNet] ne $net} {
    utl::error FLW 915 "scan_out\[$chain\] is not driven by [$slice getName]/scan_out\[3\]"
  }
  # The net keeps the port's name only if it keeps the port, so the slice's
  # output moves to a net of its own.
  $port disconnect
  $slice_output disconnect
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block "[$slice getName]_scan_out"]
  $slice_output connect $net
  set box [$slice_output getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set order [chain_order $share([$slice getName]) $start]
  $port connect [thread_chain $net $order]
  utl::info FLW 913 "Scan chain $chain: [$slice getName], then [llength $order] engine flops"
  incr chain
}

# ----------------------------------------------------------------------------
# Chain 8 on ring_clk
# ----------------------------------------------------------------------------
# The RTL leaves scan_in[8] unread and ties scan_out[8] low. The tie goes,
# and the last flop drives the port.
set port [$block findBTerm "scan_in\[$chain\]"]
set net [$port getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block "scan_in_$chain"]
  $port connect $net
}
set order [chain_order $ring_flops [pin_centre $port]]
set last [thread_chain $net $order]

set port [$block findBTerm "scan_out\[$chain\]"]
set port_net [$port getNet]
$port disconnect
remove_tie $port_net
$port connect $last
utl::info FLW 913 "Scan chain $chain: [llength $order] ring flops"
