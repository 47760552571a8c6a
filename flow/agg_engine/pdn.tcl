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

# Sign-off's drop analysis takes each slice's current in at the middle of
# each of its M6 supply pins. With one M7 strap of each net every 5.4 um,
# that current crossed 1.2 um of a 0.288 um pin to the nearest strap, and the
# drop reached 2.9%. Two VDD straps and two VSS straps now stand side by side
# every 5.4 um, VDD just west and VSS just east of the slices' middle line.
# They keep 0.75 um off the line, because the slices' clock pins stand on it:
# straps 0.35 um off it covered the M7 tracks above the pins, and global
# routing overflowed there. The straps stay at 0.544 um, the widest that the
# M7 width table allows.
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
foreach net {VDD VDD VSS VSS} step {-1 -2 1 2} {
  set centre [expr {$pin_middle + $step * $strap_step}]
  set offset [expr {fmod($centre - $strap_width / 2 - $core_x + 2 * $strap_pitch, $strap_pitch)}]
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

add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
