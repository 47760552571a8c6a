# ============================================================================
# tools.mk : tool paths and command lines
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
GATESYN      ?= /usr/local/bin/gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= /usr/local/bin/openroad
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The layout flow runs on the place-and-route tool
export OPENROAD_EXE = $(LAYPNR)

# The flow's databases are read back by the tool that wrote them
FLOW_DB_READER = $(LAYPNR)

# Options of its own to the repairs of flow/common/timing_repair.tcl. Hold
# repair pads only the endpoints that miss its margin. The slice's setup
# repair is held to the cells of failing paths, since its full set of moves
# sizes cells on paths that meet as well (RSZ-9969), and at the slice that
# left shorts that the router did not clear. The engine keeps the full set
# (engine.mk): held to failing paths it left +35.4 ps against its margin of
# 120 ps, where the full repair gave +211.1 ps for 0.07% more TT power (run
# R22).
export SETUP_REPAIR_ARGS = -few_cells
export HOLD_REPAIR_ARGS  = -hold_missed_only

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Slow corner cells of each threshold listed, macro views last
SYNTH_THREADS    ?= 8
SYNTH_VT         ?= RVT LVT
SYNTH_MACRO_LIBS ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_DONT_USE   ?= DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# $(call synthesize,TOP,SDC,NETLIST,REPORT_PREFIX,FILES)
synthesize = PLATFORM_DIR='$(PLATFORM_DIR)' SYNTH_THREADS='$(SYNTH_THREADS)' \
  SYNTH_VT='$(SYNTH_VT)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_DEFINES='$(RTL_DEFINES)' \
  $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)
