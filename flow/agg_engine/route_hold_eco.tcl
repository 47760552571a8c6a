# ============================================================================
# route_hold_eco.tcl : hold ECO of the routed engine
# ============================================================================
# The repairs before routing time hold on global route estimates, and at
# 1.111 ns one scan path into the slot state read 0.7 ps short at FF in
# sign-off (run R26). The routed engine is therefore extracted as sign-off
# extracts it, and any endpoint below HOLD_ECO_MARGIN gets hold cells. Only
# the nets of new, moved or resized cells lose their wires and are routed
# again.
source [file join [file dirname [info script]] .. common route_repair.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

set before [cell_places $block]

# The ingress hold cells were sized on global route estimates, which read
# an ingress register's clock up to 29 ps later than extraction does, and
# its hold up to 20 ps worse (run R29). They are sized again here, and every
# path through them keeps the flow's hold margin.
set trimmed {}
if {[info exists ::env(BRANCH_HOLD_PORTS)]} {
  source [file join [file dirname [info script]] .. common branch_hold.tcl]
  set trimmed [branch_hold_trim $::env(HOLD_TRIM_MARGIN) $::env(HOLD_TRIM_GUARD)]
}

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_dont_use $delay_cells

set after [cell_places $block]
set changed {}
dict for {name place} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} {
    lappend changed $name
  }
}
utl::info FLW 970 "Hold ECO: [llength $changed] cells new or changed"

# ----------------------------------------------------------------------------
# Legalizing and routing again
# ----------------------------------------------------------------------------
if {[llength $changed] || [llength $trimmed]} {
  global_route -start_incremental
  detailed_placement

  set after [cell_places $block]
  set nets [dict create]
  foreach name $trimmed {
    dict set nets $name [$block findNet $name]
  }
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 971 "Hold ECO: [dict size $nets] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  write_def $::env(RESULTS_DIR)/5_2_route.def
}
