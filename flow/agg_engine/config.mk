# ============================================================================
# config.mk : layout settings of the engine
# ============================================================================
# Run from the project root, which the constraints are sourced from.

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/../..)
COMMON_DIR   := $(PROJECT_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = agg_engine
export DESIGN_NICKNAME = agg_engine
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_ROOT)/build/flow_engine

export SDC_FILE = $(PROJECT_ROOT)/constraints/agg_engine_func.sdc

export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/agg_engine.v

# Slice views, one Liberty file a corner
export SLICE_VIEWS ?= $(WORK_HOME)/views
export SLICE_LEF    = $(SLICE_VIEWS)/agg_slice.lef

export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_VIEWS)/agg_slice_ss.lib
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Cells and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT = RVT LVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_VIEWS)/agg_slice_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_VIEWS)/agg_slice_ff.lib

# The platform assigns its own list after this file is read.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The slices stand in one column with a channel below, between and above
# them. The west strip holds the ingress and dispatch registers, the slot
# state and the ring node, the east strip the collector. The outline follows
# from the slice's own size. Channels step on a 2.16 um grid, so 10 um gives
# 10.83 um. With 8.67 um channels and a 20 um strip, global routing
# overflowed at the channel mouths beside the slot state at mid-column.
export ENGINE_SLICES      = 8
export ENGINE_CHANNEL     = 10.0
export ENGINE_WEST_STRIP  = 22.0
export ENGINE_EAST_STRIP  = 10.0
export ENGINE_MARGIN      = 2.0

export DIE_AREA  = $(shell tclsh $(FLOW_DIR)/outline.tcl $(SLICE_LEF) die)
export CORE_AREA = $(shell tclsh $(FLOW_DIR)/outline.tcl $(SLICE_LEF) core)

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/revision_ties.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/bumps.tcl

export MACRO_PLACE_HALO   = 2 1
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL  = $(COMMON_DIR)/report_placed.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One group of the most used functions and sizes, with a tie cell for its
# inputs, inserted after global placement. The kit has no 2:1 multiplexer
# cell, so AO22 with an inverter stands for one.
export SPARE_CELLS = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
                     NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R \
                     AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
export SPARE_TIE_CELL         = TIELOx1_ASAP7_75t_R
export SPARE_GROUPS           = 37
export SPARE_SETTLE_ROUNDS    = 8
export SPARE_STRAY_GROUPS     = 14
export SPARE_STRAYS_LEGALIZED = 1
export SPARE_STRAY_MARGIN     = 1.5
export SPARE_MAX_DISTANCE     = 25

# Buffers of synthesis, repair and the clock trees by name, on which no
# logic fix is made
export SPARE_BUFFER_NAMES = (rebuffer|net|input|output|max_length|wire|load_slew|hold|hold_branch|split|delay|fanout)[0-9]+|(clkbuf|clkload|clock_balance|slice_clock)_?[0-9A-Za-z_]*

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------
# Each bit of the revision register has a high and a low tie of its own, both
# held through layout, so that a new value is a metal change. The tie that a
# bit does not read must stand within the distance of every load of the one
# that it reads.
export REVISION_TIE_NAMES    = u_registers\.u_revision\.g_bit\[([0-9]+)\]\.u_tie_(high|low)
export REVISION_BITS         = 16
export REVISION_TIE_DISTANCE = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------
include $(FLOW_DIR)/clock_tree.mk $(FLOW_DIR)/routing.mk $(FLOW_DIR)/finishing.mk
