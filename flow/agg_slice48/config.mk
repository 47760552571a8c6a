# ============================================================================
# config.mk : layout settings of the 48-slot slice
# ============================================================================
# The product slice's settings and hooks, with the derivative's name,
# outline and spare groups.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../agg_slice/config.mk)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NICKNAME = agg_slice48
export WORK_HOME      ?= $(PROJECT_ROOT)/build/flow/agg_slice48

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The product's height and margins, grown east for twelve macros: 3,150 sites
# by 184 rows, 53% of the routed design's 4,470 um2 of macros and cells.
# Six pairs leave pin channels of 7.63 um, which routed clean (run R31).
export CORE_AREA = 2.052 2.16 172.152 51.84
export DIE_AREA  = 0 0 174.204 54.0

# The top row under the macro row had its rails fed only from the core
# straps beside the macros, which stopped at the 2 um halo: the VSS drop
# read 0.61% at a clock buffer where two pairs meet (run R32). The core
# straps now run up to the macros' south edge.
export MACRO_GRID_HALO = 2 0 2 2

# Sign-off ties each slice's supply pin to one node on its middle line, from
# which the current runs along the M6 straps to the engine's M7 straps. With
# 46% more current than the product's slice, the engine's VSS drop read
# 2.98% at the slices (run R32), 15.8 mV of it between the node and the
# engine's mesh, so the slice has twice the M6 straps.
export SLICE_M6_PITCH = 2.160

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Two more pairs of macros, so two more channel groups, and one group at the
# request and one at the response registers in place of two, which keeps
# the spares within 2% of the cell area on the wider slice
export SPARE_GROUPS      = 14
export SPARE_PORT_GROUPS = 1
