# ============================================================================
# pdn.tcl : engine power grid
# ============================================================================
# Rails on M1 and M2 with M5 and M6 straps feed the cells in the strips and
# channels. M7 straps run the full height, over the slices too, and take the
# slices' M6 supply pins through a macro grid. Wide M8 and M9 straps form the
# mesh under the bumps.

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

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 2.160
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.400 -offset 1.350
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 8.000 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 8.000 -offset 2.000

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
