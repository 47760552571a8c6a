# ============================================================================
# branch_hold.tcl : hold pads on the branches of listed input ports
# ============================================================================
# Sourced by timing_repair.tcl where BRANCH_HOLD_PORTS is set. The general
# hold repair pads a path at the first driver where its cell fits, and a
# port's own net has a single load, its port buffer, so a pad there delays
# every branch behind it (run R29). Here each port's path that misses
# HOLD_SLACK_MARGIN gets its pad in front of one input pin of that path. Of
# the pins whose setup slack lies within BRANCH_HOLD_TOLERANCE of the best
# pin's, the one nearest the port is taken, so that a pad serves the most
# endpoints that can pay for it. A pad grows one size of BRANCH_HOLD_CELLS a
# round, the one nearest the endpoint first, and a second cell goes in
# front of it once every pad on the path is at the largest.
# Pads are then made one size smaller wherever every path through them
# keeps the margin.

proc branch_hold_estimate {} {
  estimate_parasitics {*}$::branch_hold_parasitics
}

proc branch_hold_size {inst} {
  lsearch -exact $::env(BRANCH_HOLD_CELLS) [get_property $inst ref_name]
}

proc branch_hold_cell {index} {
  get_lib_cells */[lindex $::env(BRANCH_HOLD_CELLS) $index]
}

# Worst hold path of each endpoint of the ports below the margin
proc branch_hold_misses {} {
  find_timing_paths -path_delay min -from [get_ports $::env(BRANCH_HOLD_PORTS)] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $::env(HOLD_SLACK_MARGIN)
}

# Input pins of a path with their setup slack, from the port on
proc branch_hold_pins {path} {
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    set name [get_name [get_cells -of_objects $pin]]
    if {[[[ord::get_db_block] findInst $name] isDoNotTouch] && ![dict exists $::branch_hold_pads $name]} continue
    lappend pins [list $pin [get_property $pin slack_max]]
  }
  return $pins
}

proc branch_hold_pick {pins} {
  set best [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
  foreach entry $pins {
    if {[lindex $entry 1] >= $best - $::env(BRANCH_HOLD_TOLERANCE)} {
      return [lindex $entry 0]
    }
  }
}

proc branch_hold_insert {pin} {
  set inst [insert_buffer -buffer_cell [branch_hold_cell 0] -load_pins $pin -buffer_name hold_branch \
    -net_name hold_branch_net]
  dict set ::branch_hold_pads [get_name $inst] 1
  return $inst
}

proc branch_hold_pads {parasitics} {
  set ::branch_hold_parasitics $parasitics
  if {![info exists ::branch_hold_pads]} {
    set ::branch_hold_pads [dict create]
  }
  foreach inst [get_cells -quiet hold_branch*] {
    dict set ::branch_hold_pads [get_name $inst] 1
  }
  set pads [get_cells -quiet hold_branch*]
  if {[llength $pads]} {
    unset_dont_touch $pads
  }
  set largest [expr {[llength $::env(BRANCH_HOLD_CELLS)] - 1}]
  branch_hold_estimate

  # Grow
  set misses 0
  for {set round 0} {$round < $::env(BRANCH_HOLD_ROUNDS)} {incr round} {
    set paths [branch_hold_misses]
    set misses [llength $paths]
    if {!$misses} break
    set grow [dict create]
    set new  [dict create]
    foreach path $paths {
      set pads {}
      foreach point [get_property $path points] {
        set name [get_name [get_cells -quiet -of_objects [get_property $point pin]]]
        if {[dict exists $::branch_hold_pads $name] && $name ni $pads} {
          lappend pads $name
        }
      }
      if {[llength $pads]} {
        set pad [lindex $pads end]
        foreach name [lreverse $pads] {
          if {[branch_hold_size [get_cells $name]] < $largest} {
            set pad $name
            break
          }
        }
        dict set grow $pad 1
      } else {
        set pin [branch_hold_pick [branch_hold_pins $path]]
        dict set new [get_full_name $pin] 1
      }
    }
    foreach pad [dict keys $grow] {
      set inst [get_cells $pad]
      set size [branch_hold_size $inst]
      if {$size < $largest} {
        replace_cell $inst [branch_hold_cell [expr {$size + 1}]]
      } else {
        branch_hold_insert [get_pins $pad/A]
      }
    }
    foreach pin [dict keys $new] {
      branch_hold_insert [get_pins $pin]
    }
    utl::info FLW 960 [format "Branch hold round %d: %d paths below %s ps, %d pads grown, %d new" \
      $round $misses $::env(HOLD_SLACK_MARGIN) [dict size $grow] [dict size $new]]
    branch_hold_estimate
  }
  set misses [llength [branch_hold_misses]]

  # Shrink
  set shrunk 0
  for {set round 0} {$round < 2 && !$misses} {incr round} {
    set smaller {}
    foreach pad [dict keys $::branch_hold_pads] {
      set inst [get_cells -quiet $pad]
      if {![llength $inst]} continue
      set size [branch_hold_size $inst]
      if {$size > 0 && [get_property [get_pins $pad/Y] slack_min] > $::env(HOLD_SLACK_MARGIN)} {
        replace_cell $inst [branch_hold_cell [expr {$size - 1}]]
        lappend smaller [list $inst $size]
      }
    }
    branch_hold_estimate
    set kept 0
    foreach entry $smaller {
      lassign $entry inst size
      if {[get_property [get_pins [get_name $inst]/Y] slack_min] < $::env(HOLD_SLACK_MARGIN)} {
        replace_cell $inst [branch_hold_cell $size]
      } else {
        incr kept
      }
    }
    incr shrunk $kept
    branch_hold_estimate
    if {!$kept} break
  }
  set misses [llength [branch_hold_misses]]

  set pads [get_cells -quiet hold_branch*]
  if {[llength $pads]} {
    set_dont_touch $pads
  }
  utl::info FLW 961 [format "Branch hold: %d pads, %d made smaller, %d paths below %s ps" \
    [llength $pads] $shrunk $misses $::env(HOLD_SLACK_MARGIN)]
}
