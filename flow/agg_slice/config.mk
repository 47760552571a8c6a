# ============================================================================
# config.mk : layout settings of the slice
# ============================================================================
# Run from the project root, which the constraints are sourced from.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR     := $(PROJECT_ROOT)/flow/agg_slice
COMMON_DIR   := $(PROJECT_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = agg_slice
export DESIGN_NICKNAME = agg_slice
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_ROOT)/build/flow/agg_slice

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/agg_pkg.sv \
                       $(PROJECT_ROOT)/rtl/agg_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/agg_regfile.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/agg_fp32_*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/agg_bf16_*.sv) \
                       $(PROJECT_ROOT)/rtl/agg_slice.sv
export SDC_FILE      = $(PROJECT_ROOT)/constraints/agg_slice_func.sdc

export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/agg_slice.v

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Cells and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT = RVT LVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical view for power and for the timing view of that corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file is read.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Sized from the placed design, with room for the hold buffers that the
# clock tree stage adds: 2,294 sites by 184 rows, 2.49 to 1, inside margins
# of about 2 um. The height is 25 steps of the engine's 2.16 um slice grid.
export CORE_AREA = 2.052 2.16 125.928 51.84
export DIE_AREA  = 0 0 127.98 54.0

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(COMMON_DIR)/save_floorplan.tcl

# Keep-out around each macro, as rows cut by the tap cell step
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# At 0.66 the lower ends of the pin channels, where the lane buses turn in,
# filled to 63 to 66% and global routing overflowed on M6 beside them.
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
export SPARE_TIE_CELL     = TIELOx1_ASAP7_75t_R
export SPARE_GROUPS       = 14
export SPARE_SETTLE_ROUNDS = 0
export SPARE_STRAY_GROUPS = 4
export SPARE_MAX_DISTANCE = 25

# Buffers of synthesis, repair and the clock trees by name, on which no
# logic fix is made
export SPARE_BUFFER_NAMES = (rebuffer|net|input|output|max_length|wire|load_slew|hold|split|delay|fanout)[0-9]+|(clkbuf|clkload|clock_balance|slice_clock)_?[0-9A-Za-z_]*

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------
include $(FLOW_DIR)/clock_tree.mk $(FLOW_DIR)/routing.mk $(FLOW_DIR)/finishing.mk
