# ============================================================================
# pdn.tcl : engine power grid
# ============================================================================
# Rails on M1 and M2 with M5 and M6 straps feed the cells in the strips and
# channels. M7 straps run the full height, over the slices too, and take the
# slices' M6 supply pins through a macro grid. Wide M8 and M9 straps form the
# mesh under the bumps. They are 1.8 um wide, below the 1.805 um at which a
# via needs two cuts and the 2 um maximum, 1 um apart: at 1.6 um on an 8 um
# pitch the mesh alone dropped 3.5% of the supply under the slices' current.

source [file dirname [info script]]/column.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

# Sign-off's drop analysis ties each slice's supply pin to one node, which
# feeds every M6 strip of the pin at its middle, on the slices' middle line.
# Current then runs along a 0.288 um strip to the nearest M7 strap, and at
# 1.02 um from the line that alone held about 1% of the supply at 900 MHz.
# Two VDD and two VSS straps stand every 5.4 um across the die, VDD at 1.5
# and 2.25 um west of the line and VSS at 0.75 and 1.5 um east. In the
# channels the line stays free for the clock wires to the slices' clock
# pins: straps nearer than 0.35 um to it overflowed global routing there.
# Over the slices a VDD strap stands on the line and a VSS strap 0.75 um west
# of it, in the slice grid below, where the other VSS straps move 0.75 um
# further east. The straps stay at 0.544 um, the widest
# that the M7 width table allows.
set dbu          [[ord::get_db_block] getDbUnitsPerMicron]
set pin_box      [[lindex [[[slice_master] findMTerm VDD] getMPins] 0] getBBox]
set pin_middle   [expr {[lindex [slice_origin 0] 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core_x       [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set strap_width  0.544
set strap_step   0.750
set strap_pitch  5.400

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 2.160
# The offset places the strap's centre line, not its west edge.
foreach net {VDD VDD VSS VSS} step {-2 -3 1 2} {
  set centre [expr {$pin_middle + $step * $strap_step}]
  set offset [expr {fmod($centre - $core_x + 2 * $strap_pitch, $strap_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $strap_pitch -offset $offset -nets $net
}
add_pdn_stripe -grid core -layer M8 -width 1.800 -pitch 5.600 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.800 -pitch 5.600 -offset 2.000

# Via arrays above M6 break the cut spacing rules at the default pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------
define_pdn_grid -name slice -macro -cells agg_slice -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}

# A macro grid replaces the core grid's straps over its instances, so the
# slice grid repeats them, and its offsets count from the slice's origin.
# Its VSS straps stand 1.5 and 2.25 um east of the line, because pdngen
# drops a strap between two others 0.206 um away on both sides.
set slice_width [expr {[[slice_master] getWidth] / double($dbu)}]
set pin_offset  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

add_pdn_stripe -grid slice -layer M7 -width $strap_width -pitch $slice_width -offset $pin_offset -nets VDD
add_pdn_stripe -grid slice -layer M7 -width $strap_width -pitch $slice_width -offset [expr {$pin_offset - $strap_step}] \
  -nets VSS
foreach net {VDD VDD VSS VSS} step {-2 -3 2 3} {
  set offset [expr {fmod($pin_offset + $step * $strap_step + 2 * $strap_pitch, $strap_pitch)}]
  add_pdn_stripe -grid slice -layer M7 -width $strap_width -pitch $strap_pitch -offset $offset -nets $net
}

add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}
