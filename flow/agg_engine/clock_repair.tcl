# ============================================================================
# clock_repair.tcl : slice clock tree, balance, then timing repair
# ============================================================================
source [file dirname [info script]]/column.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
set tree_cell $::env(ENGINE_SLICE_TREE_BUFFER)

# ----------------------------------------------------------------------------
# Slice clock tree
# ----------------------------------------------------------------------------
# Every slice clock pin is at the middle of its slice's south edge, so the
# eight pins stand on one line, one pitch apart, and buffers can stand only
# in the channels below them. Every buffer sits the same distance below its
# slice, and the wires between them cross the slices on M7. From the pins
# up, level by level:
#   leaf     channel k, drives the pin of slice k
#   pair     channel m, drives the leaves of m-1 and m+1 (m = 1, 2, 5, 6)
#   repeater channel r, drives one pair across one slice
#   half     channel 3 drives pairs 1 and 5, channel 4 pairs 2 and 6, each
#            through a repeater one pitch away
#   root     channel 4, drives both halves one pitch away
#   trunk    at the core_clk pin, drives the root along channel 4
# The halves stand half a pitch either side of the pins' line, so the root
# reaches one across slice 3 and the other along the channel. Pairs 1 and 5
# stand a side step east of the pins' line and their leaves half a step, and
# pairs 2 and 6 and their leaves as far west. Every pin then sees the same
# length of wire, and no wire but its own runs down the pins' line.
foreach slice [slice_instances] {
  [$slice findITerm core_clk] connect $clock_net
}

set master  [slice_master]
set pin_box [[lindex [[$master findMTerm core_clk] getMPins] 0] getBBox]
set pin_x   [expr {[lindex [slice_origin 0] 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pitch   [expr {[lindex [slice_origin 1] 1] - [lindex [slice_origin 0] 1]}]
set core_x  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set slices  [slice_instances]
set side    8.0
set low_x   [expr {$pin_x - $pitch / 2}]
set high_x  [expr {$pin_x + $pitch / 2}]

# Height of the tree's buffers in channel m, just below slice m
proc tree_row {channel} {
  expr {[lindex [slice_origin $channel] 1] - 2.0}
}

# A buffer of the given cell in front of the load pins; returns its name
proc clock_buffer {cell name loads x y} {
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name $name -net_name $name]
  lappend ::clock_buffers [get_name $inst]
  return [get_name $inst]
}

set ::clock_buffers {}
foreach slice $slices channel {0 1 2 3 4 5 6 7} {
  set x [expr {$channel % 2 ? $pin_x - $side / 2 : $pin_x + $side / 2}]
  set leaf($channel) [clock_buffer $tree_cell slice_clock_leaf_$channel [$slice getName]/core_clk \
    $x [tree_row $channel]]
}
foreach channel {1 2 5 6} x [list [expr {$pin_x + $side}] [expr {$pin_x - $side}] [expr {$pin_x + $side}] [expr {$pin_x - $side}]] {
  set loads [list $leaf([expr {$channel - 1}])/A $leaf([expr {$channel + 1}])/A]
  set pair($channel) [clock_buffer $tree_cell slice_clock_pair_$channel $loads $x [tree_row $channel]]
}
foreach channel {2 4 3 5} target {1 5 2 6} x [list $low_x $low_x $high_x $high_x] {
  set repeater($channel) [clock_buffer $tree_cell slice_clock_repeater_$channel $pair($target)/A $x [tree_row $channel]]
}
set half_low  [clock_buffer $tree_cell slice_clock_half_3 [list $repeater(2)/A $repeater(4)/A] $low_x [tree_row 3]]
set half_high [clock_buffer $tree_cell slice_clock_half_4 [list $repeater(3)/A $repeater(5)/A] $high_x [tree_row 4]]
set root  [clock_buffer $tree_cell slice_clock_root [list $half_low/A $half_high/A] $low_x [tree_row 4]]
set trunk [clock_buffer $tree_cell slice_clock_trunk $root/A [expr {$core_x + 1.0}] [tree_row 4]]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The registers inside a slice are clocked later than its pin by the
# slice's own insertion delay, which its timing view gives as the earliest
# and latest clock tree path against the slew at the pin. Their mean is the
# common arrival that the engine's registers are balanced to.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Earliest or latest clock tree path of a slice view as {slews delays}
proc insertion_table {library kind} {
  set file [open $library]
  set text [read $file]
  close $file
  set clock_pin [string first {pin("core_clk")} $text]
  set path [string first ${kind}_clock_tree_path $text $clock_pin]
  regexp -start $path {cell_rise\((\w+)\)[^"]*"([^"]*)"} $text -> template values
  set table [string first "lu_table_template($template)" $text]
  regexp -start $table {index_1\("([^"]*)"} $text -> index
  list [split $index ,] [split $values ,]
}

proc interpolate {table at} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $at > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($at - $x0) * ($y1 - $y0) / ($x1 - $x0)}
}

# Midway between early and late of a timing report line
proc midway {text pattern} {
  regexp $pattern $text -> early late
  expr {($early + $late) / 2.0}
}

# {pin arrival, common arrival inside} of a slice, in ps
proc slice_arrival {slice scene} {
  set pin [get_pins [$slice getName]/core_clk]
  with_output_to_variable arrival_text [list report_arrival -scene $scene -digits 3 $pin]
  with_output_to_variable slew_text [list report_slews -scenes $scene $pin]
  set arrival [midway $arrival_text {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)}]
  set slew [midway $slew_text {\^ ([-0-9.]+):([-0-9.]+)}]
  set inside [expr {([interpolate $::insertion($scene,min) $slew] + [interpolate $::insertion($scene,max) $slew]) / 2.0}]
  list $arrival [expr {$arrival + $inside}]
}

foreach scene {slow fast} view {ss ff} {
  foreach kind {min max} {
    set ::insertion($scene,$kind) [insertion_table $::env(SLICE_VIEWS)/agg_slice_$view.lib $kind]
  }
}

# Common arrival in the slices less the engine's mean register arrival
proc balance_gap {scene} {
  set total 0.0
  foreach slice [slice_instances] {
    set total [expr {$total + [lindex [slice_arrival $slice $scene] 1]}]
  }
  expr {$total / [llength [slice_instances]] - [mean_clock_arrival core_clk $scene]}
}

# ----------------------------------------------------------------------------
# Ingress capture registers
# ----------------------------------------------------------------------------
# The in_ port delays count from the mean register arrival, so every
# picosecond by which a capture register of an in_ port is clocked after the
# mean has to be paid in hold delay at FF. The data capture registers sit
# behind a clock gate for each slice, whose cell delay the tree builder makes
# up for only coarsely. Each gate is fed from further up its branch of the
# tree, one stage at a time, until the latest register behind it is clocked
# ENGINE_INGRESS_LEAD ps or more ahead of the mean at the fast corner. A
# stage further up than the leaf's own input must have its driver within
# ENGINE_LEAD_REACH um, and pads in front take back what the last stage gave
# beyond the lead. The ungated capture registers of the sideband, in_valid
# and in_last stay where the tree puts them unless ENGINE_UNGATED_LEAD is
# set: they launch the slot state's decision paths, the engine's longest,
# and a pad of their own clocked them later at SS while it led them at FF.
proc remove_clock_buffer {name} {
  set inst   [[ord::get_db_block] findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set ::clock_buffers [lsearch -all -inline -not -exact $::clock_buffers $name]
}

proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  midway $text {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)}
}

proc latest_arrival {pins scene} {
  tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin $scene}]
}

# Clock gate ahead of a register clock pin through buffers, or none
proc clock_gate_of {iterm} {
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      return [expr {[[$driver getInst] findITerm GCLK] ne "NULL" ? [$driver getInst] : ""}]
    }
  }
}

# Moves a clock input up the tree and pads it for the lead; returns the
# taps. With free set, the first stage, to the input of the leaf that drove
# the pin, needs no driver within reach, since that net reaches the pin
# already. A stage that moves the mean of all registers by more than
# ENGINE_LEAD_MEAN_SHIFT is taken back: the pin then loads a net that clocks
# much of the engine.
proc lead_clock_input {name sinks lead free} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set iterm [$block findITerm $name]
  lassign [$iterm getAvgXY] - x y
  set taps {}
  set net [$iterm getNet]
  while {[latest_arrival $sinks fast] > [mean_clock_arrival core_clk fast] - $lead} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL"} break
    set upper [[$input getNet] getFirstOutput]
    if {$upper eq "NULL"} break
    lassign [[$upper getInst] getLocation] upper_x upper_y
    if {!($free && ![llength $taps]) && abs($upper_x - $x) + abs($upper_y - $y) > $::env(ENGINE_LEAD_REACH) * $dbu} break
    set mean_before [mean_clock_arrival core_clk fast]
    $iterm disconnect
    $iterm connect [$input getNet]
    estimate_parasitics -placement
    if {[mean_clock_arrival core_clk fast] - $mean_before > $::env(ENGINE_LEAD_MEAN_SHIFT)} {
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      break
    }
    set net [$input getNet]
    lappend taps [$net getName]
  }

  set loads [list $name]
  for {set pad 0} {$pad < 6} {incr pad} {
    if {[latest_arrival $sinks fast] > [mean_clock_arrival core_clk fast] - $lead} break
    set buffer [clock_buffer $::env(ENGINE_LEAD_PAD_CELL) ingress_pad_[incr ::pad_count] $loads \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
    if {[latest_arrival $sinks fast] > [mean_clock_arrival core_clk fast] - $lead} {
      remove_clock_buffer $buffer
      estimate_parasitics -placement
      break
    }
    set loads [list $buffer/A]
    lappend taps $buffer
  }
  return $taps
}


set capture_groups {}
foreach cell [get_fanout -from [get_ports in_*] -endpoints_only -only_cells] {
  set inst [$block findInst [get_name $cell]]
  if {$inst eq "NULL" || [set clock_pin [$inst findITerm CLK]] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
  set gate [clock_gate_of $clock_pin]
  dict lappend capture_groups [expr {$gate eq "" ? "" : [$gate getName]}] [$inst getName]/CLK
}

# Ungated capture registers moved to a buffer of their own, fed from the
# net in front of the leaf that clocks most of them; returns its input pin.
# A leaf left without loads is removed.
proc ungated_clock_buffer {sinks} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set leaves {}
  set sum_x 0
  set sum_y 0
  foreach name $sinks {
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
    dict incr leaves [[$iterm getNet] getName]
  }
  set leaf_net [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
  set feed [[[[[$block findNet $leaf_net] getFirstOutput] getInst] findITerm A] getNet]

  set name ingress_control_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ENGINE_SLICE_TREE_BUFFER)] $name]
  set net  [odb::dbNet_create $block ingress_control_clock]
  $net setSigType CLOCK
  set count [llength $sinks]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [$block findITerm $sink]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::clock_buffers $name

  foreach old [dict keys $leaves] {
    set old_net [$block findNet $old]
    if {[llength [$old_net getITerms]] == 1} {
      remove_clock_buffer [[[$old_net getFirstOutput] getInst] getName]
    }
  }
  estimate_parasitics -placement
  return $name/A
}

set fast_mean   [mean_clock_arrival core_clk fast]
set lead_inputs {}
set ::pad_count 0
dict for {gate sinks} $capture_groups {
  dict set lead_before $gate [expr {[latest_arrival $sinks fast] - $fast_mean}]
  if {$gate ne ""} {
    dict set lead_inputs $gate $gate/CLK
  }
}
if {[info exists ::env(ENGINE_UNGATED_LEAD)] && [dict exists $capture_groups ""]} {
  dict set lead_inputs "" [ungated_clock_buffer [dict get $capture_groups ""]]
}

# Groups that share a tap slow each other down, so a second pass takes up
# what the later groups cost the earlier ones.
set lead_taps {}
foreach pass {1 2} {
  dict for {gate sinks} $capture_groups {
    if {![dict exists $lead_inputs $gate]} continue
    set lead [expr {$gate eq "" ? $::env(ENGINE_UNGATED_LEAD) : $::env(ENGINE_INGRESS_LEAD)}]
    dict lappend lead_taps $gate {*}[lead_clock_input [dict get $lead_inputs $gate] $sinks $lead [expr {$pass == 1}]]
  }
}
set lead_rows {}
dict for {gate sinks} $capture_groups {
  lappend lead_rows [list [expr {$gate eq "" ? "ungated" : $gate}] [llength $sinks] [dict get $lead_before $gate] \
    [join [expr {[dict exists $lead_taps $gate] ? [dict get $lead_taps $gate] : ""}] ", "]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The side that arrives early is delayed at its root, next to the core_clk
# pin, until the engine's mean register arrival meets the common arrival in
# the slices at the slow corner. A first buffer measures the step, and the
# count that leaves the smallest gap stays.

set register_roots {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] && [$inst getName] ne $trunk} {
    lappend register_roots [$inst getName]/[[$iterm getMTerm] getName]
  }
}

set gap_before [balance_gap slow]
set loads    [expr {$gap_before > 0 ? $register_roots : [list $trunk/A]}]
set pad_cell [lindex $::env(CTS_BUF_LIST) 0]
set pads     {}
set count    1
while {[llength $pads] < $count} {
  set pad [clock_buffer $pad_cell clock_balance $loads [expr {$core_x + 3.0 + 2.0 * [llength $pads]}] [tree_row 4]]
  lappend pads $pad
  set loads [list $pad/A]
  if {[llength $pads] == 1} {
    estimate_parasitics -placement
    set step  [expr {abs($gap_before - [balance_gap slow])}]
    set count [expr {round(abs($gap_before) / $step)}]
  }
}
if {$count == 0} {
  remove_clock_buffer [lindex $pads 0]
  set pads {}
}

detailed_placement
foreach name $::clock_buffers {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
puts $report [format "Balance buffers: %d of %.1f ps each, gap before %+.1f ps at slow" [llength $pads] $step $gap_before]
puts $report "\nIngress capture groups: registers, latest arrival at fast before and after, from the mean (ps), taps and pads"
set fast_mean [mean_clock_arrival core_clk fast]
foreach row $lead_rows sinks [dict values $capture_groups] {
  lassign $row name count before taps
  puts $report [format "  %-40s %4d %+7.1f %+7.1f  %s" $name $count $before \
    [expr {[latest_arrival $sinks fast] - $fast_mean}] [expr {$taps eq "" ? "-" : $taps}]]
}
foreach scene {slow fast} {
  set pins {}
  puts $report "\n$scene: slice, pin arrival, common arrival inside (ps)"
  foreach slice [slice_instances] {
    lassign [slice_arrival $slice $scene] arrival inside
    lappend pins $arrival
    puts $report [format "  %-10s %7.1f %7.1f" [$slice getName] $arrival $inside]
  }
  set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
  set gap [balance_gap $scene]
  puts $report [format "  engine register mean %.1f, gap %+.1f, slice pin spread %.1f" \
    [mean_clock_arrival core_clk $scene] $gap $spread]
  utl::info FLW 921 [format "Slice pin spread %.1f ps, slices' common arrival %+.1f ps from the registers' mean at %s" \
    $spread $gap $scene]
}
close $report
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the registers' mean clock arrival, which the
# balance buffers have moved.
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/timing_repair.tcl
repair_setup_then_hold
detailed_placement
check_placement -verbose

write_def $::env(RESULTS_DIR)/4_cts.def

