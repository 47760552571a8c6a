# ============================================================================
# engine.mk : engine synthesis and engine layout
# ============================================================================
# Read after tools.mk.

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
ENGINE_WORK    ?= $(CURDIR)/build/flow_engine/$(ENGINE)
ENGINE_RESULTS  = $(ENGINE_WORK)/results/asap7/$(ENGINE)/base
ENGINE_CONFIG  ?= $(CURDIR)/flow/$(ENGINE)/config.mk
# A fixed thread count keeps the layout the same from one machine to the next
ENGINE_CORES    = 8

# Slice views come from the routed slice (the Makefile's slice-views)
SLICE_VIEWS    ?= $(CURDIR)/build/views/$(SLICE)_routed

ENGINE_FILES = rtl/agg_pkg.sv rtl/agg_sync.sv rtl/agg_reset_sync.sv rtl/agg_reset_stretch.sv \
               rtl/agg_clock_gate.sv rtl/agg_ingress.sv rtl/agg_slot_state.sv rtl/agg_revision.sv \
               rtl/agg_registers.sv rtl/agg_ring_node.sv rtl/agg_ring_crossing.sv rtl/agg_ring.sv \
               rtl/agg_dispatch.sv rtl/agg_collector.sv rtl/agg_engine.sv

# ----------------------------------------------------------------------------
# Engine synthesis
# ----------------------------------------------------------------------------
# The slice is a hardened block, seen through its slow-corner view.
ENGINE_SYNTH_LIBS = $(SYNTH_MACRO_LIBS) $(SLICE_VIEWS)/agg_slice_ss.lib

# $(call synthesize_engine,NETLIST,REPORT_PREFIX)
synthesize_engine = PLATFORM_DIR='$(PLATFORM_DIR)' SYNTH_THREADS='$(ENGINE_CORES)' \
  SYNTH_VT='$(SYNTH_VT)' SYNTH_MACRO_LIBS='$(ENGINE_SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_DEFINES='$(RTL_DEFINES)' \
  $(GATESYN) tools/synth.tcl agg_engine constraints/agg_engine_func.sdc $(1) $(2) $(ENGINE_FILES)

# ----------------------------------------------------------------------------
# Engine layout
# ----------------------------------------------------------------------------
# The flow starts from the synthesized netlist, so its own synthesis is
# skipped by marking the netlist and constraints as current.
ENGINE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ENGINE_CONFIG) PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(ENGINE_WORK) SLICE_VIEWS=$(SLICE_VIEWS) NUM_CORES=$(ENGINE_CORES) OPENROAD_EXE=$(LAYPNR) \
  SETUP_REPAIR_ARGS= \
  -o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc
