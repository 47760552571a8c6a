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
SIM_DEFINES    ?=
SIM_PERIOD_NS  ?= 1.111
SLICE_TESTS    ?= workload forwarding corners reset reset_lengths vectors
ENGINE_TESTS   ?= $(shell python3 -c 'import json; print(" ".join(p.split("=",1)[1].split()[0] for p in json.load(open("designs/agg_engine.json"))["bench"]["plusargs"]))')

# $(call sim_runs,FILELIST,TOP,TESTS,FOLDER[,PLUSARGS])
# Each run must end with BENCH PASS; any other last line fails the target.
define sim_runs
@mkdir -p $(4)
@for test in $(3); do \
  $(POPPY) sim $(SIM_DEFINES) -f $(1) $(SIM_ADDED_RTL) $(KIT_CELL_MODELS) --top $(2) +test=$$test $(5) +period_ns=$(SIM_PERIOD_NS) > $(4)/$$test.log 2>&1; \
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

# ============================================================================
# 48-slot derivative
# ============================================================================
# The same RTL and locked benches, with NUM_SLOTS set through the package's
# define. The slice bench is left out, because it expects eight macros and a
# two-bit bank field.
SIM48_DIR     ?= build/sim48
SIM48_DEFINES  = +define+AGG_NUM_SLOTS=48

.PHONY: sim48 sim-engine48 sim-ring-series48 sim-ring-four48
sim48: sim-engine48 sim-ring-series48 sim-ring-four48 sim-range48 sim-range48-bad

sim-engine48 sim-ring-series48 sim-ring-four48: SIM_DEFINES = $(SIM48_DEFINES)

sim-engine48:
	$(call sim_runs,tb/agg_engine.f,agg_engine_tb,$(ENGINE_TESTS),$(SIM48_DIR)/agg_engine)

sim-ring-series48:
	$(call sim_runs,tb/agg_ring_series.f,agg_ring_series_tb,series,$(SIM48_DIR)/agg_ring_series)

sim-ring-four48:
	$(call sim_runs,tb/agg_ring_four.f,agg_ring_four_tb,four,$(SIM48_DIR)/agg_ring_four/phase_$(word 1,$(RING_PHASES)),+ring_phase_ps=$(word 1,$(RING_PHASES)))
	$(call sim_runs,tb/agg_ring_four.f,agg_ring_four_tb,four,$(SIM48_DIR)/agg_ring_four/phase_$(word 2,$(RING_PHASES)),+ring_phase_ps=$(word 2,$(RING_PHASES)))
	$(call sim_runs,tb/agg_ring_four.f,agg_ring_four_tb,four,$(SIM48_DIR)/agg_ring_four/phase_$(word 3,$(RING_PHASES)),+ring_phase_ps=$(word 3,$(RING_PHASES)))

# ----------------------------------------------------------------------------
# Slot range testbench
# ----------------------------------------------------------------------------
# Heads at slots 48 to 63 against the state of the slots that they would
# alias. The bench runs in poppy and in Verilator built as sign-off builds
# benches. Its file list holds the whole RTL, so nothing is added to it.
RANGE48_DIR      ?= build/range48
RANGE48_VERILATE  = $(VERILATOR) --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
                    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY

# $(call range_result,LOG,NAME,STATUS)
# BENCH PASS must be the last line, Verilator's closing report aside.
define range_result
last=$$(grep -v '^- ' $(1) | tail -n 1); \
if [ $(3) -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(1); then \
  echo "$(2): FAIL (exit $(3), see $(1))"; exit 1; \
fi; \
echo "$(2): PASS"
endef

.PHONY: sim-range48
sim-range48:
	@mkdir -p $(RANGE48_DIR)/rtl
	@$(POPPY) sim $(SIM48_DEFINES) -f tb/agg_range.f $(KIT_CELL_MODELS) --top agg_range_tb +period_ns=$(SIM_PERIOD_NS) \
	  > $(RANGE48_DIR)/rtl/poppy.log 2>&1; status=$$?; \
	$(call range_result,$(RANGE48_DIR)/rtl/poppy.log,sim-range48 poppy,$$status)
	@$(RANGE48_VERILATE) $(SIM48_DEFINES) -f tb/agg_range.f $(KIT_CELL_MODELS) --top-module agg_range_tb \
	  -Mdir $(RANGE48_DIR)/rtl/verilator > $(RANGE48_DIR)/rtl/verilate.log 2>&1 \
	  || { echo "sim-range48: Verilator build FAIL (see $(RANGE48_DIR)/rtl/verilate.log)"; exit 1; }
	@$(RANGE48_DIR)/rtl/verilator/Vagg_range_tb +period_ns=$(SIM_PERIOD_NS) > $(RANGE48_DIR)/rtl/verilator.log 2>&1; \
	status=$$?; \
	$(call range_result,$(RANGE48_DIR)/rtl/verilator.log,sim-range48 Verilator,$$status)

# The bench on copies of the slot state in which one check beyond the range
# check loses its gate on the range. For the closed and duplicate checks the
# read table is also unpadded, so that slot s reads slot s - 32 as a
# synthesized 48 to 1 multiplexer might. Each copy must fail with the miss
# of the counter that moves.
RANGE48_BAD_DIR  ?= $(RANGE48_DIR)/bad
RANGE48_ALIAS_SED = -e "s/assign bitmap_table\[\([01]\)\]\[slot\] = '0;/assign bitmap_table[\1][slot] = slot_bitmap[\1][slot - SLOT_SPAN \/ 2];/" \
                    -e "s/assign closed_table\[slot\]    = '0;/assign closed_table[slot]    = {slot_closed[1][slot - SLOT_SPAN \/ 2], slot_closed[0][slot - SLOT_SPAN \/ 2]};/"

RANGE48_DUPLICATE_SED  = $(RANGE48_ALIAS_SED) -e "s/assign reject_duplicate = read_head & read_in_range & /assign reject_duplicate = read_head \& /"
RANGE48_DUPLICATE_LINE = assign reject_duplicate = read_head & read_member
RANGE48_DUPLICATE_MISS = head at slot 50 (parity 0, rank 0, group 1): duplicate drops read 1, expected 0

RANGE48_CLOSED_SED  = $(RANGE48_ALIAS_SED) -e "s/assign reject_closed    = read_head & read_in_range & /assign reject_closed    = read_head \& /"
RANGE48_CLOSED_LINE = assign reject_closed    = read_head & read_member
RANGE48_CLOSED_MISS = head at slot 48 (parity 0, rank 4, group 3): closed drops read 1, expected 0

RANGE48_MEMBER_SED  = -e "s/assign reject_member    = read_head & read_in_range & /assign reject_member    = read_head \& /"
RANGE48_MEMBER_LINE = assign reject_member    = read_head & !read_member
RANGE48_MEMBER_MISS = head at slot 63 (parity 0, rank 9, group 1): not-a-member drops read 1, expected 0

# $(call range_bad,NAME,SED,CHANGED_LINE,MISS)
define range_bad
@mkdir -p $(RANGE48_BAD_DIR)/$(1)
sed $(2) rtl/agg_slot_state.sv > $(RANGE48_BAD_DIR)/$(1)/agg_slot_state.sv
grep -qF "$(3)" $(RANGE48_BAD_DIR)/$(1)/agg_slot_state.sv
sed 's#^rtl/agg_slot_state.sv$$#$(RANGE48_BAD_DIR)/$(1)/agg_slot_state.sv#' tb/agg_range.f > $(RANGE48_BAD_DIR)/$(1)/agg_range.f
! $(POPPY) sim $(SIM48_DEFINES) -f $(RANGE48_BAD_DIR)/$(1)/agg_range.f $(KIT_CELL_MODELS) --top agg_range_tb \
  +period_ns=$(SIM_PERIOD_NS) > $(RANGE48_BAD_DIR)/$(1)/poppy.log 2>&1
grep "^MISS" $(RANGE48_BAD_DIR)/$(1)/poppy.log | grep -F "$(4)"
grep -q "^BENCH FAIL" $(RANGE48_BAD_DIR)/$(1)/poppy.log
endef

.PHONY: sim-range48-bad
sim-range48-bad:
	$(call range_bad,duplicate,$(RANGE48_DUPLICATE_SED),$(RANGE48_DUPLICATE_LINE),$(RANGE48_DUPLICATE_MISS))
	$(call range_bad,closed,$(RANGE48_CLOSED_SED),$(RANGE48_CLOSED_LINE),$(RANGE48_CLOSED_MISS))
	$(call range_bad,member,$(RANGE48_MEMBER_SED),$(RANGE48_MEMBER_LINE),$(RANGE48_MEMBER_MISS))
	@echo "sim-range48-bad: the bench failed on each copy with the miss of its counter"

# ----------------------------------------------------------------------------
# Slot range testbench on the synthesized netlists
# ----------------------------------------------------------------------------
# The engine netlist holds the slices as black boxes of agg_slice, which the
# slice netlist defines. Register outputs are delayed by 50 ps, as in the
# scan and reset checks, so that a flop behind a clock gate does not take the
# new value of an ungated neighbour in a simulation without delays.
RANGE48_ENGINE_NETLIST ?= build/flow_engine/agg_engine48/synth/agg_engine.v
RANGE48_SLICE_NETLIST  ?= build/flow/agg_slice48/synth/agg_slice.v
RANGE48_CELL_DIR        = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RANGE48_CELL_MODELS     = $(sort $(wildcard $(RANGE48_CELL_DIR)/asap7sc7p5t_*.v)) $(RANGE48_CELL_DIR)/empty.v
RANGE48_MACRO_MODEL     = tb/models/fakeregfile_128x64.sv
RANGE48_GATES_DIR       = $(RANGE48_DIR)/gates

.PHONY: sim-range48-gates
sim-range48-gates:
	@for netlist in $(RANGE48_ENGINE_NETLIST) $(RANGE48_SLICE_NETLIST); do \
	  test -s $$netlist || { echo "sim-range48-gates: netlist $$netlist is missing: FAIL"; exit 1; }; \
	done
	@grep -q "^module agg_engine *(" $(RANGE48_ENGINE_NETLIST) \
	  || { echo "sim-range48-gates: no module agg_engine in $(RANGE48_ENGINE_NETLIST): FAIL"; exit 1; }
	@grep -q "^module agg_slice *(" $(RANGE48_SLICE_NETLIST) \
	  || { echo "sim-range48-gates: no module agg_slice in $(RANGE48_SLICE_NETLIST): FAIL"; exit 1; }
	@grep -q "input \[5:0\] in_slot;" $(RANGE48_ENGINE_NETLIST) \
	  || { echo "sim-range48-gates: in_slot of $(RANGE48_ENGINE_NETLIST) is not 6 bits wide: FAIL"; exit 1; }
	@grep -q "input \[9:0\] req_row;" $(RANGE48_SLICE_NETLIST) \
	  || { echo "sim-range48-gates: req_row of $(RANGE48_SLICE_NETLIST) is not 10 bits wide: FAIL"; exit 1; }
	@echo "sim-range48-gates: $(RANGE48_ENGINE_NETLIST) with $(RANGE48_SLICE_NETLIST)"
	$(PYTHON) scripts/netlist_sim.py --netlist $(RANGE48_ENGINE_NETLIST) --netlist $(RANGE48_SLICE_NETLIST) \
	  $(addprefix --cells ,$(RANGE48_CELL_MODELS) $(RANGE48_MACRO_MODEL)) \
	  --equivalent _ASAP7_75t_L=_ASAP7_75t_R --register-delay 0.05 --out $(RANGE48_GATES_DIR)
	@$(POPPY) sim -nospecify --timescale 1ns/1ps $(RANGE48_CELL_MODELS) $(RANGE48_MACRO_MODEL) \
	  $(RANGE48_GATES_DIR)/cells.v $(RANGE48_GATES_DIR)/netlist.v $(SIM48_DEFINES) rtl/agg_pkg.sv tb/agg_range_tb.sv \
	  --top agg_range_tb +period_ns=$(SIM_PERIOD_NS) > $(RANGE48_GATES_DIR)/poppy.log 2>&1; status=$$?; \
	$(call range_result,$(RANGE48_GATES_DIR)/poppy.log,sim-range48-gates,$$status)
