# ============================================================================
# route_repair.tcl : reroute the nets around detailed route violations
# ============================================================================
# A violation left at a macro pin is a wire that the router will not move
# within its rounds, because its neighbours hold the other ways in. The nets
# named in each violation, and the nets on the pins of a named instance
# near it, lose their wires and are routed again on their guides. Each
# round that leaves a violation widens the reach, from 1 um to 4 um. The
# routed database is then written as DEF.

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

proc violation_nets {report block dbu reach} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report r]
  set sources ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> lx ly ux uy]} continue
    set lx [expr {round(($lx - $reach) * $dbu)}]
    set ly [expr {round(($ly - $reach) * $dbu)}]
    set ux [expr {round(($ux + $reach) * $dbu)}]
    set uy [expr {round(($uy + $reach) * $dbu)}]
    foreach source [regexp -all -inline {(?:net|inst):\S+} $sources] {
      lassign [split $source :] kind name
      if {$kind eq "net"} {
        if {$name ni {VDD VSS}} {
          dict set nets $name 1
        }
        continue
      }
      set inst [$block findInst [string map {\\ ""} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {[$box xMax] >= $lx && [$box xMin] <= $ux && [$box yMax] >= $ly && [$box yMin] <= $uy} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  close $channel
  dict keys $nets
}

set round 0
foreach reach {1.0 4.0} {
  incr round
  set names [violation_nets $report $block $dbu $reach]
  if {![llength $names]} break
  utl::info FLW 940 "Reroute round $round within $reach um: [llength $names] nets, first [lindex $names 0]"
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 941 "Net $name of the violation report is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

write_def $::env(RESULTS_DIR)/5_2_route.def
