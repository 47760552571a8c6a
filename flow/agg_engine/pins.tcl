# ============================================================================
# pins.tcl : engine pins by interface edge
# ============================================================================
# Data pins of slice k lie on the west and east edges at the height of the
# slice's own request and response pins, so each bit runs straight across.
# Control, sideband and the core clock and reset sit at mid-column, the ring
# on the north edge and scan on the south. The flow sources this file inside
# a procedure, so the procedures below take what they need as arguments.

source [file dirname [info script]]/column.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

set corner_clear 3.0
set pin_pitch    0.432

# M4 and M5 tracks share this pitch and offset
proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

# Pin shape, 0.24 um deep from the edge on a track of minimum width
proc put_pin {name side along} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set along [on_track $along]
  switch $side {
    west  { place_pin -pin_name $name -layer M4 -location [list [expr {[$die xMin] / double($dbu)}] $along] -pin_size {0.240 0.024} -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] $along] -pin_size {0.240 0.024} -force_to_die_boundary }
    north { place_pin -pin_name $name -layer M5 -location [list $along [expr {[$die yMax] / double($dbu)}]] -pin_size {0.024 0.240} -force_to_die_boundary }
    south { place_pin -pin_name $name -layer M5 -location [list $along [expr {[$die yMin] / double($dbu)}]] -pin_size {0.024 0.240} -force_to_die_boundary }
  }
}

# Ports named by pattern, in bit order
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Pins at a fixed pitch, centred on a point of a side
proc centre_pins {names side centre pitch} {
  set start [expr {$centre - 0.5 * ([llength $names] - 1) * $pitch}]
  set index 0
  foreach name $names {
    put_pin $name $side [expr {$start + $index * $pitch}]
    incr index
  }
}

# Height of a slice pin above the slice origin
proc slice_pin_height {master pin} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set box  [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}
}

set master [slice_master]

# ----------------------------------------------------------------------------
# West : flit data beside each slice
# ----------------------------------------------------------------------------
for {set slice 0} {$slice < $::env(ENGINE_SLICES)} {incr slice} {
  set base [lindex [slice_origin $slice] 1]
  for {set bit 0} {$bit < 64} {incr bit} {
    set height [slice_pin_height $master "req_data\[$bit\]"]
    put_pin "in_data\[[expr {64 * $slice + $bit}]\]" west [expr {$base + $height}]
  }
}

# ----------------------------------------------------------------------------
# East : result data beside each slice
# ----------------------------------------------------------------------------
for {set slice 0} {$slice < $::env(ENGINE_SLICES)} {incr slice} {
  set base [lindex [slice_origin $slice] 1]
  for {set bit 0} {$bit < 64} {incr bit} {
    set height [slice_pin_height $master "rsp_data\[$bit\]"]
    put_pin "out_data\[[expr {64 * $slice + $bit}]\]" east [expr {$base + $height}]
  }
}

# ----------------------------------------------------------------------------
# West and east : control at mid-column
# ----------------------------------------------------------------------------
# Mid-column is the channel between the two middle slices.
set middle [expr {$::env(ENGINE_SLICES) / 2}]
set upper_slice [lindex [slice_origin $middle] 1]
set centre [expr {$upper_slice - 0.5 * $::env(ENGINE_CHANNEL)}]

# Slot bits above the product's five follow the last pin of the group, so
# that a wider slot field moves no pin of the product.
proc control_pins {patterns side centre pitch} {
  set names [ports_like $patterns]
  set extra [lsearch -all -inline -regexp $names {_slot\[([5-9]|[1-9][0-9])\]$}]
  set kept  [lsearch -all -inline -not -regexp $names {_slot\[([5-9]|[1-9][0-9])\]$}]
  centre_pins $kept $side $centre $pitch
  set next [expr {$centre + 0.5 * ([llength $kept] + 1) * $pitch}]
  foreach name $extra {
    put_pin $name $side $next
    set next [expr {$next + $pitch}]
  }
}

control_pins {core_clk core_rst_n in_valid in_ready in_last in_slot* in_parity in_rank* in_group*} west $centre $pin_pitch
control_pins {out_valid out_last out_slot* out_parity out_group*} east $centre $pin_pitch

# North and south pins span the product's width from the west edge, which
# ENGINE_PIN_SPAN keeps for a wider engine.
if {[info exists ::env(ENGINE_PIN_SPAN)]} {
  set die_ux [expr {$die_lx + $::env(ENGINE_PIN_SPAN)}]
}

# ----------------------------------------------------------------------------
# North : configuration ring
# ----------------------------------------------------------------------------
# Frames enter on the west half and leave on the east half, with the clock
# and reset between them.
set north_centre [expr {($die_lx + $die_ux) / 2.0}]
centre_pins [ports_like {ring_clk ring_rst_n}] north $north_centre 1.0
centre_pins [ports_like {ring_in_valid ring_in_data*}] north [expr {($die_lx + $north_centre) / 2.0}] $pin_pitch
centre_pins [ports_like {ring_out_valid ring_out_data*}] north [expr {($north_centre + $die_ux) / 2.0}] $pin_pitch

# ----------------------------------------------------------------------------
# South : scan
# ----------------------------------------------------------------------------
# Chain k enters and leaves in the k-th ninth of the width, and scan_en
# sits at the centre.
set chains [llength [ports_like {scan_in*}]]
set share  [expr {($die_ux - $die_lx - 2 * $corner_clear) / double($chains)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [expr {$die_lx + $corner_clear + $chain * $share}]
  put_pin "scan_in\[$chain\]"  south [expr {$start + 0.3 * $share}]
  put_pin "scan_out\[$chain\]" south [expr {$start + 0.7 * $share}]
}
put_pin scan_en south [expr {($die_lx + $die_ux) / 2.0}]
