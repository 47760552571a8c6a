# ============================================================================
# check_placed.tcl : placed layout against constraints, macros and supplies
# ============================================================================
# Run in openroad from the project root with CHECK_LEFS, CHECK_LIBS, CHECK_DEF
# and CHECK_SDC (one mode a session) set. Exits 1 on any finding.

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}

foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# A name that matches nothing is only a warning in the timer, so the
# messages of the read are captured and searched.
set sdc $::env(CHECK_SDC)
if {1} {
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$sdc: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {not found|matched no|no objects} $line]} {
      fail "$sdc: $line"
    }
  }

  # Spare flops have every input tied, their clock among them, so they are
  # the only registers allowed without a clock. Any other object listed
  # under a finding, or a finding without its list, fails.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set finding ""
  set spares 0
  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S} $line]} {
      set finding $line
      lappend kept $line
    } elseif {[regexp {^\s+(\S+)} $line -> object]} {
      if {[regexp {unclocked register} $finding] && [string match spare_g* [file dirname $object]]} {
        incr spares
      } else {
        lappend kept $line
      }
    }
  }
  if {![llength [lsearch -all -regexp $kept {^\s}]]} {
    set kept [lsearch -all -inline -not -regexp $kept {unclocked register/latch pins?\.?$}]
  }
  if {[llength $kept]} {
    fail "$sdc: check_setup reports [llength $kept] lines"
    puts [join [lrange $kept 0 20] "\n"]
  }
  if {$spares} {
    puts "constraints: $spares spare flop clock pins unclocked by design"
  }
  puts "constraints: $sdc read and checked"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend macro_boxes [list $name $x0 $y0 $x1 $y1]
}
puts "macros: [llength $macro_boxes] checked"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance must be on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins in all are not on a supply net"
}
puts "supplies: every instance checked"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
  puts "check_placed: FAIL ([llength $failures] findings)"
  exit 1
}
puts "check_placed: PASS"
exit 0
