# ============================================================================
# eco_map.tcl : gatesyn script mapping the patch onto spare cell types
# ============================================================================
# Words: PATCH_VERILOG NETLIST SPARE_CELLS..

lassign $argv patch netlist
set spare_cells [lsort -unique [lrange $argv 2 end]]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The spares are the slow corner's regular-threshold cells, and the patch may
# use no other cell.
set cells $::env(PLATFORM_DIR)/lib/NLDM
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $cells/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
set_dont_use *
unset_dont_use $spare_cells
set_port_buffer -none

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
read_rtl -top eco_patch $patch
synthesize -goal area
report_cell_usage
write_netlist $netlist
