# ============================================================================
# check_views.tcl : hand-off views of one level in a bare session
# ============================================================================
# Run from a folder that holds only the level's views and those of its
# blocks, so that any view still leaning on the project fails here.

set design $::env(CHECK_DESIGN)
set mode   $::env(CHECK_MODE)
set blocks $::env(CHECK_BLOCKS)
set kit    $::env(PLATFORM_DIR)
set corners {ss tt ff}

proc fail {message} {
  puts "views: $::design $::mode FAIL $message"
  exit 1
}

proc note {step message} {
  puts [format "views: %s %-5s %-8s %s" $::design $::mode $step $message]
}

# A command fails the check on an error, and also on any warning, because
# a view that the timer reads with warnings is not usable as handed over
proc strict {args} {
  utl::teeStringBegin
  set code [catch {uplevel 1 $args} result]
  set text [utl::teeStringEnd]
  if {$code} {
    fail "[lindex $args 0]: $result"
  }
  if {[regexp -line {^\[(WARNING|ERROR) .*$} $text line]} {
    fail "[lindex $args 0]: $line"
  }
  return $result
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
set views [list $design.lef $design.v ${design}_$mode.sdc]
foreach corner $corners {
  lappend views ${design}_$corner.lib ${design}_$corner.spef
}
foreach block $blocks {
  lappend views $block.lef
  foreach corner $corners {
    lappend views ${block}_$corner.lib
  }
}
foreach view $views {
  if {![file isfile $view] || [file size $view] == 0} {
    fail "$view is missing or empty"
  }
}

set kit_lefs [list $kit/lef/asap7_tech_1x_201209.lef \
                   $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $kit/lef/fakeregfile_128x64.lef]

# Cell views of both thresholds, as the layout flow reads them
set kit_libs {}
foreach corner $corners {
  foreach vt {RVT LVT} {
    foreach name {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
      set name [string map [list % ${vt}_[string toupper $corner]] $name]
      dict lappend kit_libs $corner $kit/lib/NLDM/asap7sc7p5t_$name
    }
  }
  dict lappend kit_libs $corner $kit/lib/NLDM/fakeregfile_128x64.lib
}
foreach file [concat $kit_lefs {*}[dict values $kit_libs]] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# The kit's clock gates give their falling CLK to GCLK arcs `when`
# conditions and keep the rising edge in one unconditional arc, which the
# timer (OpenSTA 3.1.0) disables once a condition is constant 1. With
# scan_en held at 1 in shift no rising edge would pass a gate, so each
# library with a clock gate is read from a copy in this folder whose GCLK
# arcs carry no condition.
source [file join [file dirname [info script]] clock_gate_liberty.tcl]

file mkdir kit_gates
set gate_cells {}
foreach corner $corners {
  set libraries {}
  foreach library [dict get $kit_libs $corner] {
    set channel [open_liberty $library]
    set gated [expr {[string first clock_gating_integrated_cell [read $channel]] >= 0}]
    close $channel
    if {!$gated} {
      lappend libraries $library
      continue
    }
    set copy kit_gates/[regsub {\.gz$} [file tail $library] ""]
    dict for {cell count} [ungated_copy $library $copy] {
      if {$count == 0} {
        fail "clock gate $cell in $library has no conditional GCLK arc to correct"
      }
      dict set gate_cells $cell 1
    }
    lappend libraries $copy
  }
  dict set kit_libs $corner $libraries
}
if {![dict size $gate_cells]} {
  fail "no kit library holds a clock gate"
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
foreach lef [concat $kit_lefs [lmap block $blocks { string cat $block.lef }] $design.lef] {
  strict read_lef $lef
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
  fail "$design.lef holds no block named $design"
}
set lef_pins [lsort [lmap term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  $term getName
}]]
note lef "$design, [format %.2f [expr {[$master getWidth] / 1000.0}]] x [format %.2f [expr {[$master getHeight] / 1000.0}]] um, [llength $lef_pins] signal pins"

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The level's own view is read last, so that the library it adds can be
# told apart. The kit's warnings are held back while its files are read
# (timing groups on output ports, fast SIMPLE RVT arcs unlike the slow ones,
# the register file read at every corner).
note liberty "[dict size $gate_cells] kit clock gate cells read without GCLK arc conditions"
define_corners {*}$corners
foreach corner $corners {
  foreach id {1111 1140 1212} {
    suppress_message STA $id
  }
  foreach library [dict get $kit_libs $corner] {
    read_liberty -corner $corner $library
  }
  foreach id {1111 1140 1212} {
    unsuppress_message STA $id
  }
  foreach block $blocks {
    strict read_liberty -corner $corner ${block}_$corner.lib
  }

  set before [lmap library [get_libs *] { get_name $library }]
  strict read_liberty -corner $corner ${design}_$corner.lib
  set added [lmap library [get_libs *] {
    set name [get_name $library]
    if {$name in $before} continue
    set name
  }]
  if {[llength $added] != 1} {
    fail "${design}_$corner.lib adds [llength $added] libraries"
  }
  set cell [get_lib_cells -quiet [lindex $added 0]/$design]
  if {[llength $cell] != 1} {
    fail "${design}_$corner.lib holds no cell named $design"
  }
  set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus] || [$pin is_bundle] || [$pin is_pwr_gnd]} continue
    get_name $pin
  }]]
  if {$lib_pins ne $lef_pins} {
    fail "${design}_$corner.lib pins differ from the LEF's"
  }
  note liberty "$corner: [lindex $added 0]/$design, [llength $lib_pins] pins as in the LEF"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
strict read_verilog $design.v
strict link_design $design

set ports [lsort [lmap port [get_ports *] {
  if {[$port is_bus]} continue
  get_name $port
}]]
if {$ports ne $lef_pins} {
  fail "$design.v ports differ from the LEF's pins"
}
note netlist "$design linked, [llength [get_cells *]] instances, [llength $ports] ports as in the LEF"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A standalone SDC holds SDC commands alone: no sourced file, variable or
# procedure of the flow that wrote it.
set sdc ${design}_$mode.sdc
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^[ \t]*(source|set|if|foreach|proc|at_mean_arrival|mean_clock_arrival)[ \t].*$} $text line]} {
  fail "$sdc does not stand alone: $line"
}
strict read_sdc $sdc

set clocks [all_clocks]
if {![llength $clocks]} {
  fail "$sdc creates no clock"
}
foreach clock $clocks {
  set kind [expr {[$clock is_propagated] ? "propagated" : "ideal"}]
  set sources [lmap pin [$clock sources] { get_full_name $pin }]
  note sdc "[get_name $clock], period [format %.0f [get_property $clock period]] ps, $kind, at $sources"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Read after the constraints, so that the port loads that they set are
# timed with the wires.
foreach corner $corners {
  strict read_spef -corner $corner ${design}_$corner.spef
}
# Outputs left open (the carry of some adders, every spare cell's output)
# drive no wire, so they are not in the SPEF and are passed by.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count drivers partial]} {
  fail "parasitic annotation report not understood"
}
set open 0
foreach name $drivers {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "$name of the annotation report is not in the netlist"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    incr open
    continue
  }
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr open
    continue
  }
  fail "$name drives a net without parasitics"
}
if {$partial} {
  fail "$partial drivers are partly annotated"
}
note spef "ss tt ff read, every loaded driver annotated ($open open outputs)"

# A port delay counts from its reference pin only where the pin sees its
# clock's rising edge, and is dropped without a message elsewhere
set references {}
foreach {match clock name} [regexp -all -inline {\-clock \[get_clocks \{([^\}]*)\}\][^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  dict set references $name $clock
}
dict for {name clock} $references {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "reference pin $name not found"
  }
  foreach corner $corners {
    with_output_to_variable arrival [list report_arrival -scene $corner -digits 1 $pin]
    if {![regexp "\\($clock \\^\\) r \[0-9.-\]+:\[0-9.-\]+" $arrival]} {
      fail "reference pin $name sees no rising edge of $clock at $corner"
    }
  }
}
note ports "[regexp -all -line {^set_(input|output)_delay } $text] port delays, [dict size $references] reference pins clocked"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers fail in both modes, except
# for the instances below. Other findings of check_setup belong to the
# constraints, not to the views, and are reported only.
set exempt_instances {
  spare_g*
}
# spare_g*: spare cells have every input tied and their outputs open, so a
# spare flop is a register whose clock is held low by design.

proc exempt {name} {
  foreach pattern $::exempt_instances {
    if {[string match $pattern [file dirname $name]]} { return 1 }
  }
  return 0
}

with_output_to_variable report { check_setup -verbose }
set findings {}
foreach line [split $report \n] {
  if {[regexp {^\S} $line]} {
    set finding $line
    dict set findings $finding {}
  } elseif {[regexp {^\s+(\S+)} $line -> object]} {
    dict lappend findings $finding $object
  }
}
set counts {unconstrained 0 unclocked 0}
set problems {}
dict for {finding objects} $findings {
  if {![regexp {(\d+) (unconstrained endpoint|unclocked register)} $finding -> count kind]} {
    note setup "$finding ([lrange $objects 0 3])"
    continue
  }
  if {$count != [llength $objects]} {
    fail "check_setup lists [llength $objects] objects under '$finding'"
  }
  set kind [lindex $kind 0]
  set others {}
  foreach name $objects {
    if {![exempt $name]} { lappend others $name }
  }
  if {[llength $others]} {
    lappend problems "$finding [llength $others] outside the exempt instances ([join [lrange $others 0 3] {, }] ...)"
  }
  dict set counts $kind $count
}
if {[llength $problems]} {
  fail [join $problems " "]
}
note setup "check_setup: [dict get $counts unconstrained] unconstrained endpoints and\
  [dict get $counts unclocked] unclocked register pins, none outside [join $exempt_instances {, }]"

set endpoints [sta::endpoint_count]
set setup [sta::worst_slack -max -scene ss]
set hold  [sta::worst_slack -min -scene ff]
foreach {name slack} [list "setup at SS" $setup "hold at FF" $hold] {
  if {abs($slack) > 1e20} {
    fail "no path timed for $name"
  }
}
note timing "$endpoints endpoints, worst setup slack [format %.1f $setup] ps at SS, worst hold slack [format %.1f $hold] ps at FF"
note result PASS
