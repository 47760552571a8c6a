# ============================================================================
# branch_hold.tcl : hold pads on the branches of listed input ports
# ============================================================================

proc branch_hold_estimate {} {
  estimate_parasitics {*}$::branch_hold_parasitics
}

proc branch_hold_size {inst} {
  lsearch -exact $::env(BRANCH_HOLD_CELLS) [get_property $inst ref_name]
}

proc branch_hold_cell {index} {
  get_lib_cells */[lindex $::env(BRANCH_HOLD_CELLS) $index]
}

# Endpoints of the ports' paths
proc branch_hold_endpoints {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -from [get_ports $::env(BRANCH_HOLD_PORTS)] \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  return $pins
}

# Worst hold path below the margin of each endpoint, from a port or a
# register, such as a capture register's own output through its enable
# multiplexer
proc branch_hold_misses {} {
  find_timing_paths -path_delay min -to $::branch_hold_endpoints -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $::branch_hold_margin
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

# Of the pins within BRANCH_HOLD_TOLERANCE of the best setup slack, the one
# nearest the port, so that a pad serves the most endpoints that can pay for
# it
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

proc branch_hold_pads {parasitics margin} {
  set ::branch_hold_parasitics $parasitics
  set ::branch_hold_margin $margin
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
  set ::branch_hold_endpoints [branch_hold_endpoints]

  # Setup repair mends the hold misses that its sizing makes, and hold
  # repair pads, with hold cells in front of the endpoint, where the enable
  # path passes them too. Those of this stage, not yet held, are taken out,
  # and the pads below take their place.
  set block [ord::get_db_block]
  set removed 0
  foreach name [branch_hold_cells] {
    set inst [$block findInst $name]
    if {![regexp {^hold[0-9]+$} $name] || [$inst isDoNotTouch]} continue
    branch_hold_remove $name
    incr removed
  }
  if {$removed} {
    branch_hold_estimate
  }
  utl::info FLW 963 "Branch hold: $removed hold cells of the repairs taken out"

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
      $round $misses $margin [dict size $grow] [dict size $new]]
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
      if {$size > 0 && [get_property [get_pins $pad/Y] slack_min] > $margin} {
        replace_cell $inst [branch_hold_cell [expr {$size - 1}]]
        lappend smaller [list $inst $size]
      }
    }
    branch_hold_estimate
    set kept 0
    foreach entry $smaller {
      lassign $entry inst size
      if {[get_property [get_pins [get_name $inst]/Y] slack_min] < $margin} {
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
    [llength $pads] $shrunk $misses $margin]
}

# FF delay of a buffer on its worst hold path
proc branch_hold_delay {name} {
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
  set input ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set input [get_property $point arrival]
    } elseif {$pin eq "$name/Y"} {
      return [expr {[get_property $point arrival] - $input}]
    }
  }
  error "no path through $name"
}

# Hold cells on the worst hold path from each port to each of its
# endpoints, and on the worst path to each endpoint
proc branch_hold_cells {} {
  set paths [find_timing_paths -path_delay min -to [branch_hold_endpoints] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach port [get_ports $::env(BRANCH_HOLD_PORTS)] {
    lappend paths {*}[find_timing_paths -path_delay min -from $port -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set name [get_name [get_cells -quiet -of_objects [get_property $point pin]]]
      if {[string match hold* $name]} {
        dict set cells $name 1
      }
    }
  }
  foreach inst [get_cells -quiet hold_branch*] {
    dict set cells [get_name $inst] 1
  }
  dict keys $cells
}

# Takes out one buffer, and stops if anything else went with it
proc branch_hold_remove {name} {
  set block [ord::get_db_block]
  set count [llength [$block getInsts]]
  [$block findInst $name] setDoNotTouch 0
  remove_buffers [list $name]
  if {[$block findInst $name] ne "NULL" || [llength [$block getInsts]] != $count - 1} {
    error "taking out hold cell $name removed [expr {$count - [llength [$block getInsts]]}] cells"
  }
  if {[dict exists $::branch_hold_pads $name]} {
    dict unset ::branch_hold_pads $name
  }
}

# Sizes the ports' hold cells on the parasitics as read, and returns the
# nets that lost a buffer
proc branch_hold_trim {margin guard} {
  set block [ord::get_db_block]
  set ::branch_hold_pads [dict create]
  set cells [branch_hold_cells]
  foreach name $cells {
    [$block findInst $name] setDoNotTouch 0
  }

  # Two cells in a row, where the estimates called for more than the
  # largest: the one behind is made the largest, and the one in front is
  # taken out where its paths can do without it
  set largest [expr {[llength $::env(BRANCH_HOLD_CELLS)] - 1}]
  set nets {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [branch_hold_size [get_cells $name]] < 0} continue
    set behind {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [[$iterm getInst] getName]
      if {$load ne $name && $load in $cells && [branch_hold_size [get_cells $load]] >= 0} {
        lappend behind $load
      }
    }
    if {[llength $behind] != 1} continue
    replace_cell [get_cells [lindex $behind 0]] [branch_hold_cell $largest]
    if {[get_property [get_pins $name/Y] slack_min] - [branch_hold_delay $name] >= $margin + $guard} {
      set input [[$inst findITerm A] getNet]
      branch_hold_remove $name
      lappend nets [$input getName]
    }
  }
  set left {}
  foreach name $cells {
    if {[$block findInst $name] ne "NULL"} {
      lappend left $name
    }
  }
  set cells $left
  set merged [llength $nets]

  set shrunk 0
  for {set round 0} {$round < 4} {incr round} {
    set smaller {}
    foreach name $cells {
      set inst [get_cells $name]
      set size [branch_hold_size $inst]
      if {$size > 0 && [get_property [get_pins $name/Y] slack_min] > $margin} {
        replace_cell $inst [branch_hold_cell [expr {$size - 1}]]
        lappend smaller [list $inst $size]
      }
    }
    set kept 0
    foreach entry $smaller {
      lassign $entry inst size
      if {[get_property [get_pins [get_name $inst]/Y] slack_min] < $margin} {
        replace_cell $inst [branch_hold_cell $size]
      } else {
        incr kept
      }
    }
    incr shrunk $kept
    if {!$kept} break
  }

  # A cell that the paths through it can do without is taken out, one at a
  # time, since the paths behind it may share it
  foreach name $cells {
    set inst [$block findInst $name]
    set size [branch_hold_size [get_cells $name]]
    if {$size > 0} continue
    set slack [get_property [get_pins $name/Y] slack_min]
    if {$slack - [branch_hold_delay $name] < $margin + $guard} continue
    set input [[$inst findITerm A] getNet]
    branch_hold_remove $name
    lappend nets [$input getName]
  }
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  utl::info FLW 962 [format "Branch hold on extracted wires: %d hold cells, %d pairs made one, %d made smaller, %d taken out" \
    [llength $cells] $merged $shrunk [expr {[llength $nets] - $merged}]]
  return $nets
}
