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
SIM_PERIOD_NS  ?= 1.111
SLICE_TESTS    ?= workload forwarding corners reset reset_lengths vectors
ENGINE_TESTS   ?= $(shell python3 -c 'import json; print(" ".join(p.split("=",1)[1].split()[0] for p in json.load(open("designs/agg_engine.json"))["bench"]["plusargs"]))')

# $(call sim_runs,FILELIST,TOP,TESTS,FOLDER[,PLUSARGS])
# Each run must end with BENCH PASS; any other last line fails the target.
define sim_runs
@mkdir -p $(4)
@for test in $(3); do \
  $(POPPY) sim -f $(1) $(SIM_ADDED_RTL) $(KIT_CELL_MODELS) --top $(2) +test=$$test $(5) +period_ns=$(SIM_PERIOD_NS) > $(4)/$$test.log 2>&1; \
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
# at three phases of ring_clk against core_clk. At 1.111 ns the simulator
# runs core_clk at 1.112 ns, so ring edges fall in 139 positions against the
# core edges, 8 ps apart. A phase of 875 ps puts one ring edge 1 ps before a
# core edge, closest for the request synchronizer, and 1125 ps puts one 1 ps
# after, closest for the acknowledge and reset-state synchronizers. At
# 1.25 ns the same two are 874 and 876 ps.
RING_PHASES ?= $(if $(filter 1.25,$(SIM_PERIOD_NS)),537 874 876,537 875 1125)

sim-ring-four:
	$(call sim_runs,tb/agg_ring_four.f,agg_ring_four_tb,four,$(SIM_DIR)/agg_ring_four/phase_$(word 1,$(RING_PHASES)),+ring_phase_ps=$(word 1,$(RING_PHASES)))
	$(call sim_runs,tb/agg_ring_four.f,agg_ring_four_tb,four,$(SIM_DIR)/agg_ring_four/phase_$(word 2,$(RING_PHASES)),+ring_phase_ps=$(word 2,$(RING_PHASES)))
	$(call sim_runs,tb/agg_ring_four.f,agg_ring_four_tb,four,$(SIM_DIR)/agg_ring_four/phase_$(word 3,$(RING_PHASES)),+ring_phase_ps=$(word 3,$(RING_PHASES)))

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
	! $(POPPY) sim -f $(RING_BAD_DIR)/agg_ring_four.f $(SIM_ADDED_RTL) $(KIT_CELL_MODELS) --top agg_ring_four_tb +test=four +period_ns=$(SIM_PERIOD_NS) \
	  > $(RING_BAD_DIR)/four.log 2>&1
	test "$$(tail -n 1 $(RING_BAD_DIR)/four.log | cut -c 1-10)" = "BENCH FAIL"
	@echo "sim-ring-four-bad: the bench failed on the broken ring node"

# A ring phase that puts a ring edge on a core edge must be refused by the
# start check: 876 ps at 1.111 ns and 875 ps at 1.25 ns.
RING_REFUSED_PHASE ?= $(if $(filter 1.25,$(SIM_PERIOD_NS)),875,876)

.PHONY: sim-ring-four-refused
sim-ring-four-refused:
	@mkdir -p $(SIM_DIR)/agg_ring_four_refused
	! $(POPPY) sim -f tb/agg_ring_four.f $(SIM_ADDED_RTL) $(KIT_CELL_MODELS) --top agg_ring_four_tb +test=four \
	  +ring_phase_ps=$(RING_REFUSED_PHASE) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/agg_ring_four_refused/four.log 2>&1
	grep -q "bench error: ring phase $(RING_REFUSED_PHASE) ps puts ring edge [0-9]* on a core edge" $(SIM_DIR)/agg_ring_four_refused/four.log
	grep -q "^BENCH FAIL" $(SIM_DIR)/agg_ring_four_refused/four.log
	@echo "sim-ring-four-refused: ring phase $(RING_REFUSED_PHASE) ps refused at $(SIM_PERIOD_NS) ns"

# The length run on a copy of the register block whose read-and-clear takes
# effect one core edge late. The run must fail its exact count at both
# periods, so the run is seen to tell the edge of the clear.
LENGTH_LATE_DIR ?= $(SIM_DIR)/agg_engine_length_late

.PHONY: sim-length-late
sim-length-late:
	@mkdir -p $(LENGTH_LATE_DIR)
	sed 's/^\( *\)assign cleared = (write_apply & counter_hit\[index\]) | (read_apply & clearing_hit\[index\]);/\1logic cleared_late;\n\1always_ff @(posedge clk) cleared_late <= read_apply \& clearing_hit[index];\n\1assign cleared = (write_apply \& counter_hit[index]) | cleared_late;/' \
	  rtl/agg_registers.sv > $(LENGTH_LATE_DIR)/agg_registers.sv
	! cmp -s rtl/agg_registers.sv $(LENGTH_LATE_DIR)/agg_registers.sv
	sed 's#^rtl/agg_registers.sv$$#$(LENGTH_LATE_DIR)/agg_registers.sv#' tb/agg_engine.f > $(LENGTH_LATE_DIR)/agg_engine.f
	@for period in 1.25 1.111; do \
	  ! $(POPPY) sim -f $(LENGTH_LATE_DIR)/agg_engine.f $(SIM_ADDED_RTL) $(KIT_CELL_MODELS) --top agg_engine_tb +test=length \
	    +period_ns=$$period > $(LENGTH_LATE_DIR)/length_$$period.log 2>&1 || exit 1; \
	  grep "^MISS.*length drops left by a read-and-clear at saturation on the edge of an increment is" \
	    $(LENGTH_LATE_DIR)/length_$$period.log || { echo "sim-length-late: no exact-count miss at $$period ns"; exit 1; }; \
	  grep -q "^BENCH FAIL" $(LENGTH_LATE_DIR)/length_$$period.log || exit 1; \
	done
	@echo "sim-length-late: the length run failed its exact count at 1.25 ns and 1.111 ns"
