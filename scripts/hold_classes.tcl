# ============================================================================
# hold_classes.tcl : worst paths through hold, repair and resized cells
# ============================================================================
# Environment: HC_DB, HC_LIBS, HC_SPEF, HC_SDC (from the project root),
# HC_NETLIST (the flow's input netlist), HC_DELAY (max or min), HC_OUT.

proc fail {message} {
  puts "hold_classes: FAIL, $message"
  exit 1
}

foreach name {HC_DB HC_LIBS HC_SPEF HC_SDC HC_NETLIST HC_DELAY HC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set delay $::env(HC_DELAY)
if {$delay ni {max min}} {
  fail "HC_DELAY is '$delay', not max or min"
}
foreach file [concat $::env(HC_DB) $::env(HC_LIBS) $::env(HC_SPEF) $::env(HC_NETLIST) \
                [file join $root $::env(HC_SDC)]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# ----------------------------------------------------------------------------
# Cells and layout
# ----------------------------------------------------------------------------
# Clock gate views are read from copies without GCLK arc conditions, as in
# flat timing, because scan_en = 1 in shift otherwise stops every gated clock.
source [file join $root scripts clock_gate_liberty.tcl]
set liberty_dir [file rootname [file normalize $::env(HC_OUT)]]_liberty
file mkdir $liberty_dir
foreach library $::env(HC_LIBS) {
  set channel [open_liberty $library]
  set gates [string first clock_gating_integrated_cell [read $channel]]
  close $channel
  if {$gates >= 0} {
    set copy [file join $liberty_dir [regsub {\.gz$} [file tail $library] ""]]
    ungated_copy $library $copy
    set library $copy
  }
  read_liberty $library
}
read_db $::env(HC_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set area {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set area [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A SPEF of another design reads with warnings alone, so its header is
# checked, and every driver with a load must be annotated.
set channel [open $::env(HC_SPEF) r]
set design ""
while {[gets $channel line] >= 0 && ![regexp {^\*DESIGN\s+"?([^"\s]+)} $line -> design]} {}
close $channel
if {$design ne [$block getName]} {
  fail "$::env(HC_SPEF) holds the parasitics of '$design', not of [$block getName]"
}
read_spef $::env(HC_SPEF)

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count drivers partial]} {
  fail "parasitic annotation report not understood"
}
foreach name $drivers {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "$name of the annotation report is not in the design"
  }
  set net [$pin net]
  if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                         || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    fail "$name drives a net without parasitics"
  }
}
if {$partial} {
  fail "$partial drivers are partly annotated"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
cd $root
set ::clock_tree_built 1
read_sdc $::env(HC_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Input masters
# ----------------------------------------------------------------------------
set channel [open $::env(HC_NETLIST) r]
set input_master {}
foreach {match master name} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\($} [read $channel]] {
  if {$master ne "module"} {
    dict set input_master $name $master
  }
}
close $channel
if {![dict size $input_master]} {
  fail "$::env(HC_NETLIST) lists no instance"
}

# ----------------------------------------------------------------------------
# Worst path through each cell
# ----------------------------------------------------------------------------
# Hold cells are searched for their hold paths. In a setup session they
# get instead the worst setup slack of the other loads on their input net.
proc ps {value} {
  if {$value eq "" || abs($value) > 1e9} { return "-" }
  format %.1f $value
}

set output [open $::env(HC_OUT).part w]
puts $output [join {kind instance master area_um2 slack_ps startpoint endpoint start_clock end_clock load_slack_ps} \t]
set written 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  # hold_branch cells are the ingress pads of flow/common/branch_hold.tcl
  if {[regexp {^hold(_branch)?\d+$} $name]} {
    set kind hold
  } elseif {$delay eq "min"} {
    continue
  } elseif {[regexp {^(rebuffer|split|wire|max_length|load_slew)\d+$} $name]} {
    set kind repair
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set kind port
  } elseif {[dict exists $input_master $name] && [dict get $input_master $name] ne $master} {
    # Scan insertion swaps every register, which is no repair
    if {[string match DFF* [dict get $input_master $name]] && [string match SDF* $master]} continue
    set kind resized
  } else {
    continue
  }

  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set fields [list $kind $name $master [format %.6f [dict get $area $master]] - - - - - -]
  if {$kind eq "hold" && $delay eq "max"} {
    set input [get_pins -quiet -of_objects $inst -filter "direction == input"]
    set slacks [lmap pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == input"] {
      if {$pin eq $input} continue
      get_property $pin slack_max
    }]
    if {[llength $slacks]} {
      lset fields 9 [ps [tcl::mathfunc::min {*}$slacks]]
    }
  } elseif {[llength $outputs]} {
    set path [lindex [find_timing_paths -through $outputs -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path ne ""} {
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      lset fields 4 [ps [get_property $path slack]]
      lset fields 5 [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
      lset fields 6 [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
      lset fields 7 [expr {$start_clock in {"" NULL} ? "-" : [get_name $start_clock]}]
      lset fields 8 [expr {$end_clock in {"" NULL} ? "-" : [get_name $end_clock]}]
    }
  }
  puts $output [join $fields \t]
  incr written
}
close $output
file rename -force $::env(HC_OUT).part $::env(HC_OUT)
puts "hold_classes: $written cells written to $::env(HC_OUT) ($delay, $::env(HC_SDC))"
