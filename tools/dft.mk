# ============================================================================
# dft.mk : scan shift and reset unknown checks in poppy
# ============================================================================
ifeq ($(origin synthesize),undefined)
include tools/tools.mk
endif

POPPY       ?= /usr/local/bin/poppy
PYTHON      ?= python3
DFT_DIR     ?= build/dft$(LEVEL_SUFFIX)
DFT_TIMEOUT ?= 1200

# ----------------------------------------------------------------------------
# Netlists and models
# ----------------------------------------------------------------------------
# The newest layout netlist of each level: routed if there is one, else placed
DFT_SLICE_BASE     ?= build/flow/$(SLICE)/results/asap7/$(SLICE)/base
DFT_ENGINE_BASE    ?= build/flow_engine/$(ENGINE)/results/asap7/$(ENGINE)/base
DFT_SLICE_NETLIST  ?= $(firstword $(wildcard $(DFT_SLICE_BASE)/6_final.v) $(DFT_SLICE_BASE)/3_place.v)
DFT_ENGINE_NETLIST ?= $(firstword $(wildcard $(DFT_ENGINE_BASE)/6_final.v) $(DFT_ENGINE_BASE)/3_place.v)

# Kit cell models, with the low threshold cells run on the regular ones
DFT_CELL_DIR     = $(PLATFORM_DIR)/verilog/stdcell
DFT_CELL_MODELS  = $(sort $(wildcard $(DFT_CELL_DIR)/asap7sc7p5t_*.v)) $(DFT_CELL_DIR)/empty.v
DFT_MACRO_MODELS = tb/models/fakeregfile_128x64.sv
DFT_COPY_OPTIONS = $(addprefix --cells ,$(DFT_CELL_MODELS) $(DFT_MACRO_MODELS)) \
                   --equivalent _ASAP7_75t_L=_ASAP7_75t_R --register-delay 0.05

# The derivative's slot count reaches the package through its define
DFT_DEFINES     = $(addprefix -D,$(RTL_DEFINES))
DFT_NETLIST_SIM = -nospecify --timescale 1ns/1ps $(DFT_DEFINES) $(DFT_CELL_MODELS) $(DFT_MACRO_MODELS)

# RTL as synthesis reads it, with the kit models of its clock gate and ties
dft_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
DFT_SLICE_RTL  ?= $(call dft_files,designs/$(SLICE).json)
DFT_ENGINE_RTL ?= $(call dft_files,designs/$(ENGINE).json)
DFT_RTL_CELLS   = $(DFT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(DFT_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  $(DFT_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# $(call dft_sim,NAME,LOG,PASS_LINE,ARGUMENTS)
# A run passes only on exit 0 with PASS_LINE last; a time-out or crash fails.
define dft_sim
@mkdir -p $(dir $(2))
@start=$$SECONDS; \
timeout $(DFT_TIMEOUT) $(POPPY) sim $(4) > $(2) 2>&1; \
status=$$?; \
last=$$(tail -n 1 $(2)); \
grep -E '^chain [0-9]+: length|checked for|before the first|in_ready high' $(2) || true; \
if [ $$status -ne 0 ] || [ "$$last" != "$(3)" ]; then \
  echo "$(1): FAIL (exit $$status, see $(2))"; exit 1; \
fi; \
echo "$(1): PASS in $$((SECONDS - start)) s"
endef

# $(call dft_netlist_ready,FILE)
dft_netlist_ready = @test -s $(1) || { echo "netlist $(1) is missing: FAIL"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift at 100 MHz
# ----------------------------------------------------------------------------
# Every input but the clocks, scan_en and scan_in is held, the resets
# released.
.PHONY: scan-slice scan-engine
scan-slice:
	$(call dft_netlist_ready,$(DFT_SLICE_NETLIST))
	@echo "scan-slice: $(DFT_SLICE_NETLIST)"
	$(PYTHON) scripts/scan_bench.py --top agg_slice --chains 4 --netlist $(DFT_SLICE_NETLIST) \
	  --clock core_clk --hold core_rst_n=1 --period 10 $(DFT_COPY_OPTIONS) --out $(DFT_DIR)/scan_slice
	$(call dft_sim,scan-slice,$(DFT_DIR)/scan_slice/sim.log,SCAN PASS, \
	  $(DFT_NETLIST_SIM) $(DFT_DIR)/scan_slice/cells.v $(DFT_DIR)/scan_slice/netlist.v \
	  $(DFT_DIR)/scan_slice/scan_shift_tb.sv --top scan_shift_tb)

scan-engine:
	$(call dft_netlist_ready,$(DFT_ENGINE_NETLIST))
	$(call dft_netlist_ready,$(DFT_SLICE_NETLIST))
	@echo "scan-engine: $(DFT_ENGINE_NETLIST) with $(DFT_SLICE_NETLIST)"
	$(PYTHON) scripts/scan_bench.py --top agg_engine --chains 9 \
	  --netlist $(DFT_ENGINE_NETLIST) --netlist $(DFT_SLICE_NETLIST) \
	  --clock core_clk --clock ring_clk --hold core_rst_n=1 --hold ring_rst_n=1 --period 10 \
	  $(DFT_COPY_OPTIONS) --out $(DFT_DIR)/scan_engine
	$(call dft_sim,scan-engine,$(DFT_DIR)/scan_engine/sim.log,SCAN PASS, \
	  $(DFT_NETLIST_SIM) $(DFT_DIR)/scan_engine/cells.v $(DFT_DIR)/scan_engine/netlist.v \
	  $(DFT_DIR)/scan_engine/scan_shift_tb.sv --top scan_shift_tb)

# ----------------------------------------------------------------------------
# Unknown control outputs after reset, RTL and layout netlist
# ----------------------------------------------------------------------------
.PHONY: xcheck-slice xcheck-engine
xcheck-slice:
	$(call dft_sim,xcheck-slice RTL,$(DFT_DIR)/xcheck_slice/rtl.log,XCHECK PASS, \
	  $(DFT_DEFINES) $(DFT_SLICE_RTL) $(DFT_RTL_CELLS) $(DFT_MACRO_MODELS) tb/agg_slice_xcheck_tb.sv --top agg_slice_xcheck_tb)
	$(call dft_netlist_ready,$(DFT_SLICE_NETLIST))
	@echo "xcheck-slice: $(DFT_SLICE_NETLIST)"
	$(PYTHON) scripts/netlist_sim.py --netlist $(DFT_SLICE_NETLIST) $(DFT_COPY_OPTIONS) \
	  --out $(DFT_DIR)/xcheck_slice/netlist
	$(call dft_sim,xcheck-slice netlist,$(DFT_DIR)/xcheck_slice/netlist.log,XCHECK PASS, \
	  $(DFT_NETLIST_SIM) $(DFT_DIR)/xcheck_slice/netlist/cells.v $(DFT_DIR)/xcheck_slice/netlist/netlist.v \
	  rtl/agg_pkg.sv tb/agg_slice_xcheck_tb.sv --top agg_slice_xcheck_tb)

xcheck-engine:
	$(call dft_sim,xcheck-engine RTL,$(DFT_DIR)/xcheck_engine/rtl.log,XCHECK PASS, \
	  $(DFT_DEFINES) $(DFT_ENGINE_RTL) $(DFT_RTL_CELLS) $(DFT_MACRO_MODELS) tb/agg_engine_xcheck_tb.sv --top agg_engine_xcheck_tb)
	$(call dft_netlist_ready,$(DFT_ENGINE_NETLIST))
	$(call dft_netlist_ready,$(DFT_SLICE_NETLIST))
	@echo "xcheck-engine: $(DFT_ENGINE_NETLIST) with $(DFT_SLICE_NETLIST)"
	$(PYTHON) scripts/netlist_sim.py --netlist $(DFT_ENGINE_NETLIST) --netlist $(DFT_SLICE_NETLIST) \
	  $(DFT_COPY_OPTIONS) --out $(DFT_DIR)/xcheck_engine/netlist
	$(call dft_sim,xcheck-engine netlist,$(DFT_DIR)/xcheck_engine/netlist.log,XCHECK PASS, \
	  $(DFT_NETLIST_SIM) $(DFT_DIR)/xcheck_engine/netlist/cells.v $(DFT_DIR)/xcheck_engine/netlist/netlist.v \
	  rtl/agg_pkg.sv tb/agg_engine_xcheck_tb.sv --top agg_engine_xcheck_tb)

.PHONY: dft
dft: scan-slice scan-engine xcheck-slice xcheck-engine
