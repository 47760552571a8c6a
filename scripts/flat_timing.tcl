# ============================================================================
# flat_timing.tcl : engine and slices timed flat, one corner
# ============================================================================
# Run in sta from the project root with FLAT_CORNER, FLAT_MODE, FLAT_LIBS,
# FLAT_SLICE_NETLIST, FLAT_SLICE_SPEF, FLAT_ENGINE_NETLIST, FLAT_ENGINE_SPEF,
# FLAT_REPORT and FLAT_TABLE set. FLAT_EXTRA_SDC may name constraint files
# read after the mode's own. Exits 1 when an input can't be read.

foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_SLICE_NETLIST FLAT_SLICE_SPEF
              FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF FLAT_REPORT FLAT_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set sdc    [list constraints/agg_engine_$mode.sdc]
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  lappend sdc {*}$::env(FLAT_EXTRA_SDC)
}

foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
                $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_ENGINE_SPEF) $sdc] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    error "flat_timing: $file is missing or empty"
  }
}

set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
close [open $report w]

proc write_report {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} { error $message }
  return $text
}

proc dict_value {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : ""}
}

proc ps {value} {
  if {$value eq ""} { return "--" }
  format %.1f $value
}

# ----------------------------------------------------------------------------
# Clock gate views
# ----------------------------------------------------------------------------
# The kit's clock gates give their falling CLK to GCLK arcs `when`
# conditions and keep the rising edge in one unconditional arc. The timer
# (OpenSTA 3.1.0) disables that arc once a condition is constant 1, which
# scan_en = 1 makes true in shift, so no rising edge would pass a gate.
# Every library with a clock gate is read from a copy, written beside the
# report, whose GCLK arcs carry no condition. The falling arcs then stand
# in parallel, as they do in functional mode where no condition is constant.
source [file join [file dirname [info script]] clock_gate_liberty.tcl]

proc has_clock_gates {file} {
  set channel [open_liberty $file]
  set text [read $channel]
  close $channel
  expr {[string first clock_gating_integrated_cell $text] >= 0}
}

set libraries {}
set gate_cells {}
set liberty_dir [file join [file dirname $report] liberty_${corner}_$mode]
file mkdir $liberty_dir
foreach library $::env(FLAT_LIBS) {
  if {![has_clock_gates $library]} {
    lappend libraries $library
    continue
  }
  set copy [file join $liberty_dir [regsub {\.gz$} [file tail $library] ""]]
  dict for {cell count} [ungated_copy $library $copy] {
    if {$count == 0} {
      error "flat_timing: clock gate $cell in $library has no conditional GCLK arc to correct"
    }
    dict set gate_cells $cell $count
  }
  lappend libraries $copy
}
if {![dict size $gate_cells]} {
  error "flat_timing: no library holds a clock gate"
}

write_report "Flat timing of agg_engine, corner $corner, mode $mode"
write_report ""
write_report [format "  %-16s %s" "Liberty" [join $libraries "\n                   "]]
foreach {label name} {"Slice netlist" FLAT_SLICE_NETLIST "Slice SPEF" FLAT_SLICE_SPEF
                      "Engine netlist" FLAT_ENGINE_NETLIST "Engine SPEF" FLAT_ENGINE_SPEF} {
  set file $::env($name)
  set written [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S"]
  write_report [format "  %-16s %s (written %s)" $label $file $written]
}
write_report [format "  %-16s %s" "Constraints" [join $sdc ", "]]

# ----------------------------------------------------------------------------
# Cells and netlists
# ----------------------------------------------------------------------------
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design agg_engine

# Tap cells have no timing view and are the only cells allowed without one
set missing {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] eq "" && ![string match TAPCELL* [get_property $cell ref_name]]} {
    lappend missing "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $missing]} {
  error "flat_timing: [llength $missing] cells have no timing view, first [lindex $missing 0]"
}

set gates {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set name [get_property $cell ref_name]
  if {[dict exists $gate_cells $name]} {
    dict incr gates $name
  }
}
write_report [format "  %-16s %s, GCLK arcs read without conditions from %s" "Clock gates" \
  [join [lmap {name count} $gates { string cat "$count $name" }] ", "] $liberty_dir]

set slices [lsort -dictionary [lmap cell [get_cells u_slice_*] { get_full_name $cell }]]
if {$slices ne {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}} {
  error "flat_timing: the engine netlist holds the slices {$slices}"
}
foreach slice $slices {
  set cell [get_cells $slice]
  if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "agg_slice"} {
    error "flat_timing: $slice is not linked to the slice netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A SPEF of another design reads with warnings alone, so its header is
# checked, and every driver with a load must be annotated afterwards.
proc spef_design {file} {
  set channel [open $file r]
  set design ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} break
    if {[string match "\*NAME_MAP*" $line] || [string match "\*D_NET*" $line]} break
  }
  close $channel
  return $design
}

foreach {file design} [list $::env(FLAT_ENGINE_SPEF) agg_engine $::env(FLAT_SLICE_SPEF) agg_slice] {
  set found [spef_design $file]
  if {$found ne $design} {
    error "flat_timing: $file holds the parasitics of '$found', not of $design"
  }
}

read_spef $::env(FLAT_ENGINE_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

set text [captured { report_parasitic_annotation -report_unannotated }]
set unannotated {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "flat_timing: [llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}
write_report [format "  %-16s %s" "Parasitics" "every driver with a load annotated"]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets refer to the mean register clock arrival, which the engine's
# constraints find only once the tree is marked as built.
set ::clock_tree_built 1
foreach file $sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Boundary slack of each slice
# ----------------------------------------------------------------------------
# Returns {slack arguments}, or an empty list where no timed path passes.
# The path found is reported again from its arguments, because a path end
# is freed by the next search.
proc worst_through {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends]} { return {} }
  list [get_property [lindex $ends 0] slack] [concat $args -path_delay $side]
}

# Late or early arrival of a clock edge, rising unless told, empty where
# none arrives
proc arrival {pin side {edge rise}} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
  return $value
}

# Edge that triggers a register clock pin, from its clock-to-output arc,
# kept by cell and pin
set active_edges {}
proc active_edge {pin} {
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if {![dict exists $::active_edges $key]} {
    set found ""
    foreach edge [get_timing_edges -from $pin] {
      foreach arc [$edge timing_arcs] {
        if {[$arc role] eq "Reg Clk to Q"} { set found [$arc from_edge_name] }
      }
    }
    if {$found eq ""} {
      error "flat_timing: $key has no clock-to-output arc"
    }
    dict set ::active_edges $key $found
  }
  dict get $::active_edges $key
}


proc owner {name} {
  expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "engine"}
}

# Register and macro pins by owner, a slice or the engine
set clock_pins {}
set data_pins {}
set clock_of {}
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  dict lappend clock_pins [owner $cell] $pin
  dict lappend clock_of $cell $pin
}

# Whether each register clock pin sees its active edge, read before any
# search from or through named pins: such a search leaves an arrival of 0
# on the unclocked pins it starts from.
set clocked_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clocked_pins [get_full_name $pin] [expr {[arrival $pin max [active_edge $pin]] ne ""}]
}

proc clocked {pin} {
  dict get $::clocked_pins [get_full_name $pin]
}
foreach pin [all_registers -data_pins] {
  dict lappend data_pins [owner [get_full_name $pin]] $pin
}

# Registers on either side of a boundary that their active clock edge
# does not reach
proc untimed_registers {pins} {
  set untimed {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $::clock_of $cell]} continue
    foreach clock_pin [dict get $::clock_of $cell] {
      if {![clocked $clock_pin]} {
        dict set untimed $cell 1
      }
    }
  }
  dict size $untimed
}

set groups  {req rsp reset scan_in scan_out}
set columns {}
foreach group [concat $groups inside] {
  lappend columns ${group}_setup ${group}_hold
}
set failures {}
set boundary_worst {}

foreach slice $slices {
  # Every request path ends in the slice, and naming its endpoints speeds the search
  set searches [list \
    req      [list -through [get_pins $slice/req_*] -to [dict get $data_pins $slice]] \
    rsp      [list -through [get_pins $slice/rsp_*]] \
    reset    [list -through [get_pins $slice/core_rst_n]] \
    scan_in  [list -through [get_pins $slice/scan_in*]] \
    scan_out [list -through [get_pins $slice/scan_out*]]]
  foreach {group search} $searches {
    foreach {check side} {setup max hold min} {
      set result [worst_through $side {*}$search]
      dict set slack $slice ${group}_$check [lindex $result 0]
      if {![llength $result]} {
        lappend failures "$slice $group $check: no timed path"
      } elseif {[llength $result] && [lindex $result 0] < 0} {
        lappend failures "$slice $group $check [ps [lindex $result 0]] ps"
      }
      if {[llength $result] && ([dict_value $boundary_worst $check] eq ""
          || [lindex $result 0] < [lindex [dict get $boundary_worst $check] 0])} {
        dict set boundary_worst $check $result
      }
    }
  }

  foreach {check side} {setup max hold min} {
    set result [worst_through $side -from [dict get $clock_pins $slice] -to [dict get $data_pins $slice]]
    dict set slack $slice inside_$check [lindex $result 0]
  }

  set inputs  [get_pins [list $slice/req_* $slice/core_rst_n $slice/scan_in*]]
  set outputs [get_pins [list $slice/rsp_* $slice/scan_out*]]
  dict set slack $slice untimed [untimed_registers [concat \
    [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]]]
}

write_report ""
write_report "Boundary slack (ps) through each group of slice ports: req_*, rsp_*, core_rst_n,"
write_report "scan_in* and scan_out*. Inside is within the slice. Untimed counts the registers"
write_report "next to the slice's ports that no clock edge reaches."
write_report ""
set heading [format "  %-10s" instance]
foreach column [concat $columns untimed] {
  append heading [format " %14s" $column]
}
set rows {}
foreach slice $slices {
  set line [format "  %-10s" $slice]
  foreach column $columns {
    append line [format " %14s" [ps [dict get $slack $slice $column]]]
  }
  append line [format " %14d" [dict get $slack $slice untimed]]
  lappend rows $line
}
write_report $heading
write_report [join $rows "\n"]

# ----------------------------------------------------------------------------
# Clock arrivals at the slices
# ----------------------------------------------------------------------------
# Edge-triggered registers of core_clk, macros left out. Those that the clock
# reaches without a rising edge are counted apart.
set register_pins {}
set untimed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} continue
  if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
  set name [owner [get_full_name $pin]]
  if {[arrival $pin max] eq ""} {
    dict incr untimed $name
  } else {
    dict lappend register_pins $name $pin
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set arrivals {}
foreach name [concat $slices engine] {
  set late  [lmap pin [dict get $register_pins $name] { arrival $pin max }]
  set early [lmap pin [dict get $register_pins $name] { arrival $pin min }]
  dict set arrivals $name registers [llength $late]
  dict set arrivals $name untimed [expr {[dict exists $untimed $name] ? [dict get $untimed $name] : 0}]
  dict set arrivals $name late_mean [mean $late]
  dict set arrivals $name late_min [tcl::mathfunc::min {*}$late]
  dict set arrivals $name late_max [tcl::mathfunc::max {*}$late]
  dict set arrivals $name early_mean [mean $early]
  if {$name eq "engine"} continue

  # The slice clock pin is hierarchical and has no timing node, so its
  # arrival is read at the cells that the slice's clock port drives.
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $name/core_clk]] {
    if {[get_property $pin direction] eq "input"} { lappend entry $pin }
  }
  dict set arrivals $name pin_late [tcl::mathfunc::max {*}[lmap pin $entry { arrival $pin max }]]
  dict set arrivals $name pin_early [tcl::mathfunc::min {*}[lmap pin $entry { arrival $pin min }]]
}

write_report ""
write_report "Clock arrival (ps, rising edge of core_clk) at the slice clock pin and at the"
write_report "registers of each slice and of the engine. Untimed registers get no edge."
write_report ""
set clock_heading [format "  %-10s %9s %9s %10s %10s %9s %9s %9s %8s" instance \
  pin_early pin_late regs_early regs_late regs_min regs_max registers untimed]
set clock_rows {}
foreach name [concat $slices engine] {
  set values [dict get $arrivals $name]
  lappend clock_rows [format "  %-10s %9s %9s %10s %10s %9s %9s %9d %8d" $name \
    [ps [dict_value $values pin_early]] [ps [dict_value $values pin_late]] \
    [ps [dict get $values early_mean]] [ps [dict get $values late_mean]] \
    [ps [dict get $values late_min]] [ps [dict get $values late_max]] \
    [dict get $values registers] [dict get $values untimed]]
}
write_report $clock_heading
write_report [join $clock_rows "\n"]

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

set pin_spread      [spread [lmap slice $slices { dict get $arrivals $slice pin_late }]]
set register_spread [spread [lmap slice $slices { dict get $arrivals $slice late_mean }]]
set register_range  [spread [concat [lmap slice $slices { dict get $arrivals $slice late_min }] \
                                    [lmap slice $slices { dict get $arrivals $slice late_max }]]]

write_report ""
write_report [format "  %-48s %8s ps" "Spread of late arrival at the slice pins" [ps $pin_spread]]
write_report [format "  %-48s %8s ps" "Spread of mean late arrival at slice registers" [ps $register_spread]]
write_report [format "  %-48s %8s ps" "Range of late arrival over all slice registers" [ps $register_range]]

# ----------------------------------------------------------------------------
# Port arrivals of each slice
# ----------------------------------------------------------------------------
# Each slice port is read as the slice's own budgets count it, from the mean
# register arrival of that slice, late for max and early for min. An input
# is read at the driver of its net outside the slice. An output is given as
# the output delay at which the slice alone would see the required time that
# the flat design puts on the output's driver.

proc timed_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
  return $value
}

# Leaf pins of one direction on the net inside a slice pin
proc near_pins {pin direction} {
  set net [get_nets -quiet [get_full_name $pin]]
  if {$net eq ""} {
    error "flat_timing: no net inside [get_full_name $pin]"
  }
  set found {}
  foreach other [get_pins -of_objects $net] {
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq $direction} {
      lappend found $other
    }
  }
  return $found
}

# Leaf pins of one direction outside a slice pin. A scan chain leaves a
# slice and enters it again at the next scan_in, so pins of slices on the
# same net are followed inside.
proc far_pins {pin direction} {
  set name [get_full_name $pin]
  set found {}
  foreach net [get_nets -of_objects $pin] {
    if {[llength [get_ports -quiet -of_objects $net]]} {
      error "flat_timing: $name is wired straight to a port of the engine"
    }
    foreach other [get_pins -of_objects $net] {
      if {[get_full_name $other] eq $name || [get_property $other direction] ne $direction} continue
      if {[get_property $other is_hierarchical]} {
        lappend found {*}[near_pins $other $direction]
      } else {
        lappend found $other
      }
    }
  }
  return $found
}

proc only_pin {pins what} {
  if {[llength $pins] != 1} {
    error "flat_timing: $what has [llength $pins] drivers"
  }
  lindex $pins 0
}

# Capture edge time and clock uncertainty of a path, read from its report
# because the timer has no query for either
proc capture_terms {terms side} {
  set text [captured { report_checks {*}$terms -path_delay $side -format full -digits 3 }]
  foreach line [split $text "\n"] {
    regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)\s*$} $line -> time clock
    regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty\s*$} $line -> uncertainty
  }
  if {![info exists clock] || ![info exists uncertainty]} {
    error "flat_timing: no capture edge or clock uncertainty in the $side path of a slice output"
  }
  if {$clock ne "core_clk"} {
    error "flat_timing: a $side path of a slice output is captured by $clock"
  }
  list $time $uncertainty
}

# Latest and earliest arrival of an input bit at its driver, empty if none
proc input_arrival {driver} {
  set late  [lsearch -all -inline -not [lmap rf {rise fall} { timed_value $driver arrival_max_$rf }] {}]
  set early [lsearch -all -inline -not [lmap rf {rise fall} { timed_value $driver arrival_min_$rf }] {}]
  list [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}] \
       [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : ""}]
}

# Setup and hold required time at the driver of an output bit, each as
# {required search}, from the worst path of each edge through the pins
# beyond the port. Naming the endpoints keeps the search short.
proc output_required {pin} {
  set driver [get_full_name [only_pin [near_pins $pin output] [get_full_name $pin]]]
  set receivers [far_pins $pin input]
  set endpoints [get_fanout -from $receivers -endpoints_only -flat]
  set required {max {} min {}}
  if {![llength $endpoints]} { return $required }
  foreach rf {rise fall} {
    set search [list -to $endpoints -${rf}_through $receivers]
    foreach side {max min} {
      set ends [find_timing_paths {*}$search -path_delay $side -group_path_count 1]
      if {![llength $ends]} continue
      set slack [get_property [lindex $ends 0] slack]
      set at ""
      foreach point [get_property [lindex $ends 0] points] {
        if {[get_full_name [get_property $point pin]] eq $driver} { set at [get_property $point arrival] }
      }
      if {$at eq ""} {
        error "flat_timing: the $side path through [get_full_name $pin] misses its driver $driver"
      }
      set time [expr {$side eq "max" ? $at + $slack : $at - $slack}]
      set worst [lindex [dict get $required $side] 0]
      if {$worst eq "" || ($side eq "max" ? $time < $worst : $time > $worst)} {
        dict set required $side [list $time $search]
      }
    }
  }
  return $required
}

# Worst bit of one port of one slice: {max max_bit min min_bit timed constant},
# outputs as output delay = capture edge + uncertainty + mean arrival - required
proc port_arrival {slice pins} {
  set mean [dict create max [dict get $::arrivals $slice late_mean] min [dict get $::arrivals $slice early_mean]]
  set worst {max {} min {}}
  set timed 0
  set constant 0

  foreach pin $pins {
    set bit [expr {[regexp {(\[\d+\])$} [get_full_name $pin] -> index] ? $index : "-"}]
    if {[get_property $pin direction] eq "input"} {
      set driver [only_pin [far_pins $pin output] [get_full_name $pin]]
      if {[sta::pin_sim_logic_value $driver] in {0 1}} {
        incr constant
        continue
      }
      lassign [input_arrival $driver] late early
      set values [dict create max $late min $early]
    } else {
      set values [dict create]
      dict for {side found} [output_required $pin] {
        if {[llength $found]} {
          lassign $found required search
          lassign [capture_terms $search $side] edge uncertainty
          dict set values $side [expr {$edge + $uncertainty + [dict get $mean $side] - $required}]
        } else {
          dict set values $side ""
        }
      }
    }
    if {[dict get $values max] eq "" && [dict get $values min] eq ""} continue
    incr timed

    foreach side {max min} {
      set value [dict get $values $side]
      if {$value eq ""} continue
      if {[get_property $pin direction] eq "input"} {
        set value [expr {$value - [dict get $mean $side]}]
      }
      set current [lindex [dict get $worst $side] 0]
      if {$current eq "" || ($side eq "max" ? $value > $current : $value < $current)} {
        dict set worst $side [list $value $bit]
      }
    }
  }

  set row {}
  foreach side {max min} {
    lassign [dict get $worst $side] value bit
    lappend row [ps $value] [expr {$value eq "" ? "--" : $bit}]
  }
  concat $row $timed $constant
}

# Ports of the slice by name, inputs first
proc port_name {pin} {
  regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] ""
}
set inputs  {}
set outputs {}
foreach pin [get_pins u_slice_0/*] {
  if {[port_name $pin] eq "core_clk"} continue
  if {[get_property $pin direction] eq "input"} {
    lappend inputs [port_name $pin]
  } else {
    lappend outputs [port_name $pin]
  }
}
set ports [concat [lsort -unique $inputs] [lsort -unique $outputs]]

set port_rows {}
foreach slice $slices {
  set bits {}
  foreach pin [get_pins $slice/*] {
    dict lappend bits [port_name $pin] $pin
  }
  foreach port $ports {
    set pins [dict get $bits $port]
    set direction [expr {[get_property [lindex $pins 0] direction] eq "input" ? "in" : "out"}]
    lassign [port_arrival $slice $pins] max max_bit min min_bit timed constant
    set untimed [expr {[llength $pins] - $timed - $constant}]
    lappend port_rows [format "  %-10s %-16s %-4s %9s %8s %9s %8s %5d %8d %8d" $slice $port $direction \
      $max $max_bit $min $min_bit [llength $pins] $untimed $constant]
  }
}
set port_heading [format "  %-10s %-16s %-4s %9s %8s %9s %8s %5s %8s %8s" instance port dir \
  max max_bit min min_bit bits untimed constant]

write_report ""
write_report "Port arrivals (ps) from the mean register arrival of each slice, late for max and"
write_report "early for min. Inputs are read at the driver outside the slice, outputs are the"
write_report "output delay that the flat required time at the driver stands for."
write_report ""
write_report $port_heading
write_report [join $port_rows "\n"]

# ----------------------------------------------------------------------------
# Engine's own paths
# ----------------------------------------------------------------------------
# Paths that start and end in the engine, at its registers or its ports, and
# so cross no slice.
set engine_from [concat [dict get $clock_pins engine] [all_inputs -no_clocks]]
set engine_to   [concat [dict get $data_pins engine] [all_outputs]]

set engine_setup [worst_through max -from $engine_from -to $engine_to]
set engine_hold  [worst_through min -from $engine_from -to $engine_to]

# Five worst endpoints of each check over all path groups
set engine_rows {}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -from $engine_from -to $engine_to \
              -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    lappend engine_rows [format "  %-5s %9s  %s  %s" $check [ps [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

write_report ""
write_report "Engine's own worst endpoints"
set text [captured {
  report_checks -path_delay max -from $engine_from -to $engine_to -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -from $engine_from -to $engine_to -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1
}]
write_report $text

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

write_report ""
write_report "Whole design (ps)"
write_report [format "  %-24s %10s" "Setup WNS" [ps $setup_wns]]
write_report [format "  %-24s %10s" "Setup TNS" [ps $setup_tns]]
write_report [format "  %-24s %10s" "Hold WNS" [ps $hold_wns]]
write_report [format "  %-24s %10s" "Hold TNS" [ps $hold_tns]]

# ----------------------------------------------------------------------------
# Worst paths in full
# ----------------------------------------------------------------------------
write_report ""
write_report "Worst boundary and engine paths"
foreach result [list [dict_value $boundary_worst setup] [dict_value $boundary_worst hold] $engine_setup $engine_hold] {
  if {[llength $result]} {
    write_report [captured { report_checks {*}[lindex $result 1] -sort_by_slack -format full_clock_expanded -digits 1 }]
  }
}

# ----------------------------------------------------------------------------
# Clocked registers and constrained endpoints
# ----------------------------------------------------------------------------
# Spare cells (spare_g*) have every input tied and their outputs open, so a
# spare flop is a register without a clock by design. It is counted apart
# while its clock pin holds a constant, and so is any endpoint of a spare.
proc spare {name} {
  regexp {(^|/)spare_g\d+_[^/]*$} $name
}

set clocked_registers 0
set spare_registers 0
set untimed_cells {}
dict for {cell pins} $clock_of {
  set unclocked 0
  set tied 1
  foreach pin $pins {
    if {[clocked $pin]} continue
    incr unclocked
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} { set tied 0 }
  }
  if {!$unclocked} {
    incr clocked_registers
  } elseif {[spare $cell] && $tied} {
    incr spare_registers
  } else {
    lappend untimed_cells $cell
  }
}

set text [captured { check_setup -verbose -unconstrained_endpoints }]
set stated 0
set endpoints {}
foreach line [split $text "\n"] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> stated]} continue
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend endpoints $name
  } elseif {[string trim $line] ne ""} {
    error "flat_timing: check_setup line not understood: $line"
  }
}
if {[llength $endpoints] != $stated} {
  error "flat_timing: check_setup states $stated unconstrained endpoints and lists [llength $endpoints]"
}
set spare_endpoints 0
set unconstrained {}
foreach name $endpoints {
  if {[spare [file dirname $name]]} {
    incr spare_endpoints
  } else {
    lappend unconstrained $name
  }
}

set untimed_boundary [tcl::mathop::+ {*}[lmap slice $slices { dict get $slack $slice untimed }]]

write_report ""
write_report "Registers and endpoints"
write_report [format "  %-40s %8d" "Registers clocked on their active edge" $clocked_registers]
write_report [format "  %-40s %8d" "Registers untimed" [llength $untimed_cells]]
write_report [format "  %-40s %8d" "Spare registers without a clock" $spare_registers]
write_report [format "  %-40s %8d" "Unconstrained endpoints" [llength $unconstrained]]
write_report [format "  %-40s %8d" "Unconstrained endpoints of spare cells" $spare_endpoints]
foreach name [lrange [concat $untimed_cells $unconstrained] 0 19] {
  write_report "    $name"
}

# ----------------------------------------------------------------------------
# Summary table
# ----------------------------------------------------------------------------
set counts [list $untimed_boundary "boundary registers untimed" [llength $untimed_cells] "registers untimed" \
                [llength $unconstrained] "unconstrained endpoints"]
set status PASS
if {[llength $failures] || $untimed_boundary || [llength $untimed_cells] || [llength $unconstrained]} {
  set status FAIL
}
write_report ""
write_report "Boundary check: $status"
foreach {count what} $counts {
  if {$count} { write_report "  $count $what" }
}
foreach failure $failures {
  write_report "  $failure"
}

set table [list "$corner $mode"]
foreach {label name} {slice_netlist FLAT_SLICE_NETLIST slice_spef FLAT_SLICE_SPEF
                      engine_netlist FLAT_ENGINE_NETLIST engine_spef FLAT_ENGINE_SPEF} {
  lappend table [format "  source %-15s %s" $label $::env($name)]
}
lappend table [format "  source %-15s %s" constraints [join $sdc ,]]
lappend table "" "  boundary slack (ps)" $heading {*}$rows
lappend table "" "  clock arrival (ps)" $clock_heading {*}$clock_rows
lappend table "" "  port arrival (ps)" $port_heading {*}$port_rows
lappend table "" "  engine's own worst paths (ps)" [format "  %-5s %9s  %s" check slack "startpoint  endpoint"] {*}$engine_rows
lappend table ""
lappend table [format "  clock spread: %s ps at the slice pins, %s ps between slice register means, %s ps over all slice registers" \
  [ps $pin_spread] [ps $register_spread] [ps $register_range]]
lappend table [format "  whole design: setup WNS %s ps, TNS %s ps, hold WNS %s ps, TNS %s ps" \
  [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns]]
lappend table [format "  registers: %d clocked, %d untimed, %d spare without a clock" \
  $clocked_registers [llength $untimed_cells] $spare_registers]
lappend table [format "  endpoints: %d unconstrained, %d on spare cells" [llength $unconstrained] $spare_endpoints]
set verdict "boundary $corner $mode: $status"
foreach {count what} $counts {
  append verdict ", $count $what"
}
foreach failure $failures {
  append verdict ", $failure"
}
lappend table $verdict
lappend table ""

set channel [open $::env(FLAT_TABLE) w]
puts $channel [join $table "\n"]
close $channel
