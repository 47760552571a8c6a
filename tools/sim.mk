# ============================================================================
# sim.mk : testbench runs in poppy and Verilator
# ============================================================================
POPPY     ?= /usr/local/bin/poppy
VERILATOR ?= /usr/local/bin/verilator
FLOW_HOME ?= /opt/orfs/flow

# Kit models of the clock gate cell, the latch primitive that it uses and
# the tie cells of the revision register
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# The file lists in tb/ are frozen with the testbench, so RTL added after
# them is given here
SIM_ADDED_RTL = rtl/agg_revision.sv

SIM_DIR        ?= build/sim
SLICE_TESTS    ?= workload forwarding corners reset reset_lengths vectors
ENGINE_TESTS   ?= $(shell python3 -c 'import json; print(" ".join(p.split("=",1)[1].split()[0] for p in json.load(open("designs/agg_engine.json"))["bench"]["plusargs"]))')

# $(call sim_runs,FILELIST,TOP,TESTS,FOLDER[,PLUSARGS])
# Each run must end with BENCH PASS; any other last line fails the target.
define sim_runs
@mkdir -p $(4)
@for test in $(3); do \
  $(POPPY) sim -f $(1) $(SIM_ADDED_RTL) $(KIT_CELL_MODELS) --top $(2) +test=$$test $(5) +period_ns=1.111 > $(4)/$$test.log 2>&1; \
  status=$$?; \
  last=$$(tail -n 1 $(4)/$$test.log); \
  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
    echo "sim: $(2) +test=$$test$(if $(5), $(5)) FAIL (exit $$status, see $(4)/$$test.log)"; exit 1; \
  fi; \
  echo "sim: $(2) +test=$$test$(if $(5), $(5)) PASS"; \
done
endef

.PHONY: sim-slice sim-engine sim-ring-series sim-ring-four
sim-slice:
	$(call sim_runs,tb/agg_slice.f,agg_slice_tb,$(SLICE_TESTS),$(SIM_DIR)/agg_slice)

sim-engine:
	$(call sim_runs,tb/agg_engine.f,agg_engine_tb,$(ENGINE_TESTS),$(SIM_DIR)/agg_engine)

# Two engines with their ring nodes in series, outside the sign-off bench,
# which holds one instance of the design
sim-ring-series:
	$(call sim_runs,tb/agg_ring_series.f,agg_ring_series_tb,series,$(SIM_DIR)/agg_ring_series)

# The chip's ring of a master and four engines, with flits on every engine,
# at three phases of ring_clk against core_clk. Ring edges fall in five
# positions against the core edges, 250 ps apart. A phase of 874 ps puts one
# ring edge 1 ps before a core edge, closest for the request synchronizer, and
# 1126 ps puts one 1 ps after, closest for the acknowledge and reset-state
# synchronizers.
sim-ring-four:
	$(call sim_runs,tb/agg_ring_four.f,agg_ring_four_tb,four,$(SIM_DIR)/agg_ring_four/phase_537,+ring_phase_ps=537)
	$(call sim_runs,tb/agg_ring_four.f,agg_ring_four_tb,four,$(SIM_DIR)/agg_ring_four/phase_874,+ring_phase_ps=874)
	$(call sim_runs,tb/agg_ring_four.f,agg_ring_four_tb,four,$(SIM_DIR)/agg_ring_four/phase_1126,+ring_phase_ps=1126)

# The same bench on a ring node that keeps the hop count of responses. The
# run must end in BENCH FAIL, so the bench is seen to catch a misplaced
# answer.
RING_BAD_DIR ?= $(SIM_DIR)/agg_ring_four_bad

.PHONY: sim-ring-four-bad
sim-ring-four-bad:
	@mkdir -p $(RING_BAD_DIR)
	sed 's/{in_op, in_hop - 4.d1, ring_in_data\[25:0\]}/{in_op, (in_op == RING_OP_RESPONSE) ? in_hop : in_hop - 4'"'"'d1, ring_in_data[25:0]}/' \
	  rtl/agg_ring_node.sv > $(RING_BAD_DIR)/agg_ring_node.sv
	! cmp -s rtl/agg_ring_node.sv $(RING_BAD_DIR)/agg_ring_node.sv
	sed 's#^rtl/agg_ring_node.sv$$#$(RING_BAD_DIR)/agg_ring_node.sv#' tb/agg_ring_four.f > $(RING_BAD_DIR)/agg_ring_four.f
	! $(POPPY) sim -f $(RING_BAD_DIR)/agg_ring_four.f $(SIM_ADDED_RTL) $(KIT_CELL_MODELS) --top agg_ring_four_tb +test=four +period_ns=1.111 \
	  > $(RING_BAD_DIR)/four.log 2>&1
	test "$$(tail -n 1 $(RING_BAD_DIR)/four.log | cut -c 1-10)" = "BENCH FAIL"
	@echo "sim-ring-four-bad: the bench failed on the broken ring node"
