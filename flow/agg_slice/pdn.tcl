# ============================================================================
# pdn.tcl : slice power grid
# ============================================================================
# Rails on M1 and M2, straps on M5 and M6, and M5 straps across each macro's
# M4 supply pins. The slice's supply pins are its M6 straps.

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
# SLICE_M6_PITCH halves the pitch of the M6 straps in the 48-slot slice,
# whose larger current the engine feeds through these straps (plan,
# section 13.6).
set m6_pitch 4.320
if {[info exists ::env(SLICE_M6_PITCH)]} {
  set m6_pitch $::env(SLICE_M6_PITCH)
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 2.160

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The halo, as wide as the keep-out of the rows, keeps the core straps clear
# of the pin edge. MACRO_GRID_HALO (left, bottom, right, top) may narrow it
# below the macros, where no pin lies, so that the core straps reach the
# rails of the top row under the macro row.
set macro_halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
if {[info exists ::env(MACRO_GRID_HALO)]} {
  set macro_halo $::env(MACRO_GRID_HALO)
}
define_pdn_grid -name macro -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo $macro_halo

add_pdn_stripe -grid macro -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080

add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
