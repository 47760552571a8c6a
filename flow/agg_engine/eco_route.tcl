# ============================================================================
# eco_route.tcl : metal-only ECO of the routed engine
# ============================================================================
# Every cell of the base, fill included, stays where it is. The patch may
# only create nets and move pins from one net to another.

set block_start [clock milliseconds]
set step_start  $block_start

proc step_done {label} {
  set now [clock milliseconds]
  utl::info FLW 960 [format "ECO %s: %.1f s" $label [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# ----------------------------------------------------------------------------
# Routed base
# ----------------------------------------------------------------------------
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_BASE_DB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/route_layers.tcl

set block [ord::get_db_block]
step_done "read"

# ----------------------------------------------------------------------------
# Placement snapshot
# ----------------------------------------------------------------------------
# Taken again after routing. Any cell added, removed, resized or moved stops
# the stage.
proc placements {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                        [$inst getOrient] [$inst getPlacementStatus]]
  }
  lsort -index 0 $cells
}

set base_cells [placements $block]

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------
# A spare that the patch takes loses dont_touch, and so does each net that
# one of its pins leaves or joins. Such nets get dont_touch back after
# routing, so the tie nets keep holding the spares left. The nets of the
# revision ties are treated alike, since a new revision moves loads between
# them. Any other cell or net under dont_touch stops the stage.
set eco_nets {}
set eco_held {}

proc is_spare {inst_name} {
  regexp {^spare_g[0-9]+_} $inst_name
}

proc is_revision_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] &&
        [regexp "^$::env(REVISION_TIE_NAMES)\$" [string map {\\ ""} [[$iterm getInst] getName]]]} {
      return 1
    }
  }
  return 0
}

proc eco_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "ECO cell $inst_name is not in the design"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    utl::error FLW 962 "ECO cell $inst_name has no signal pin $pin_name"
  }
  if {[$inst isDoNotTouch]} {
    if {![is_spare $inst_name]} {
      utl::error FLW 963 "ECO cell $inst_name is dont_touch and not a spare"
    }
    $inst setDoNotTouch 0
  }
  return $iterm
}

proc eco_net_changed {net inst_name} {
  if {[$net isSpecial]} {
    utl::error FLW 964 "ECO edit of $inst_name on supply net [$net getName]"
  }
  if {[$net isDoNotTouch]} {
    if {![is_spare $inst_name] && ![is_revision_tie_net $net]} {
      utl::error FLW 965 "ECO net [$net getName] is dont_touch and $inst_name is not a spare"
    }
    $net setDoNotTouch 0
    dict set ::eco_held [$net getName] 1
  }
  dict set ::eco_nets [$net getName] 1
}

proc eco_net_create {net_name} {
  set block [ord::get_db_block]
  if {[$block findNet $net_name] ne "NULL"} {
    utl::error FLW 966 "ECO net $net_name is in the design already"
  }
  odb::dbNet_create $block $net_name
  utl::info FLW 967 "ECO net $net_name created"
}

proc eco_disconnect {inst_name pin_name} {
  set iterm [eco_pin $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  eco_net_changed $net $inst_name
  $iterm disconnect
  utl::info FLW 968 "ECO $inst_name/$pin_name off [$net getName]"
}

proc eco_connect {inst_name pin_name net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 969 "ECO net $net_name is not in the design"
  }
  eco_disconnect $inst_name $pin_name
  set iterm [eco_pin $inst_name $pin_name]
  eco_net_changed $net $inst_name
  $iterm connect $net
  utl::info FLW 970 "ECO $inst_name/$pin_name on $net_name"
}

# ----------------------------------------------------------------------------
# Patch and global route
# ----------------------------------------------------------------------------
global_route -start_incremental
source $::env(ECO_PATCH)
if {![dict size $eco_nets]} {
  utl::error FLW 971 "ECO patch $::env(ECO_PATCH) changes no net"
}
step_done "patch"

foreach name [dict keys $eco_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 972 "ECO nets rerouted: [join [dict keys $eco_nets] {, }]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
step_done "global route"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

proc violation_count {report} {
  if {![file exists $report]} {
    utl::error FLW 973 "Route violation report $report is missing"
  }
  set channel [open $report r]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [violation_count $drc_report]
utl::info FLW 974 "ECO detailed route: $violations violations"
step_done "detailed route"

# The flow's own repair, which reroutes the nets around each violation
if {$violations} {
  source $::env(POST_DETAIL_ROUTE_TCL)
  set violations [violation_count $drc_report]
  utl::info FLW 975 "ECO route repair: $violations violations"
  step_done "route repair"
}

foreach name [dict keys $eco_held] {
  [$block findNet $name] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

if {[placements $block] ne $base_cells} {
  write_db $::env(RESULTS_DIR)/5_route-failed.odb
  utl::error FLW 976 "ECO changed the cells of the base"
}
if {$violations} {
  write_db $::env(RESULTS_DIR)/5_route-failed.odb
  utl::error FLW 977 "ECO route left $violations violations"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_def $::env(RESULTS_DIR)/5_route.def
step_done "write"
utl::info FLW 978 [format "ECO stage: %.1f s" [expr {([clock milliseconds] - $block_start) / 1000.0}]]
