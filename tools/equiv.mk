# ============================================================================
# equiv.mk : eqcheck of the slice and engine netlists
# ============================================================================
ifeq ($(origin synthesize),undefined)
include tools/tools.mk
endif

EQCHECK      ?= /usr/local/bin/eqcheck
EQUIV_DIR    ?= build/equiv$(LEVEL_SUFFIX)
EQUIV_BUDGET ?= 300

# ----------------------------------------------------------------------------
# Libraries and views
# ----------------------------------------------------------------------------
# The slow corner's cells, as synthesis reads them
EQUIV_VT   = $(patsubst %VT,%,$(SYNTH_VT))
EQUIV_LIBS = $(foreach vt,$(EQUIV_VT), \
               $(foreach group,INVBUF SIMPLE AO OA, \
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_*.lib)) \
             $(SYNTH_MACRO_LIBS)
EQUIV_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(EQUIV_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.lib,$(PLATFORM_DIR)/lef/%.lef,$(SYNTH_MACRO_LIBS))

# Physical cells without logic, dropped from a placed netlist when unconnected
EQUIV_PHYSICAL = TAPCELL_* FILLER* DECAP*

design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# $(call equiv_check,DESIGN_JSON,WORK,NETLIST,REFERENCE_OPTIONS,NETLIST_OPTIONS,JOB_OPTIONS)
# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in
# its working folder, so it runs in the resolved folder with inputs in in/.
# Only its exit 0 passes: a refusal, a time-out or an open proof fails.
define equiv_check
@test -s $(3) || { echo "equiv: netlist $(3) is missing or empty"; exit 1; }
rm -rf $(2)/in $(2)/out $(2)/job.yaml
mkdir -p $(2)/in $(2)/out
$(GATESYN) ref --top $(call design_field,$(1),top) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -D,$(RTL_DEFINES)) $(4) \
  -o $(2)/in/reference.v --findings $(2)/out/reference.findings \
  $(call design_field,$(1),files) > $(2)/out/reference.log 2>&1 \
  || { cat $(2)/out/reference.log; exit 1; }
python3 tools/equiv_job.py netlist $(3) $(2)/in/netlist.v $(5)
python3 tools/equiv_job.py job --design $(1) --reference in/reference.v --netlist in/netlist.v \
  $(addprefix --lib ,$(EQUIV_LIBS)) $(6) --budget $(EQUIV_BUDGET) -o $(2)/job.yaml
@start=$$(date +%s); \
( cd "$$(realpath $(2))" && timeout --kill-after=30 $$(($(EQUIV_BUDGET) + 60)) \
    $(EQCHECK) --config job.yaml > out/eqcheck.out 2>&1 ); \
status=$$?; \
grep -h 'Verdict' $(2)/out/eqcheck.out || tail -n 5 $(2)/out/eqcheck.out; \
if [ $$status -ne 0 ]; then \
  echo "equiv: $(call design_field,$(1),top) FAIL (exit $$status, $$(($$(date +%s) - start)) s, $(3))"; exit 1; \
fi; \
echo "equiv: $(call design_field,$(1),top) PASS ($$(($$(date +%s) - start)) s, $(3))"
endef

.PHONY: equiv-slice equiv-engine equiv-always

# ----------------------------------------------------------------------------
# Slice after global placement
# ----------------------------------------------------------------------------
# Scan flops and chains come in at layout: scan_en is held low, and scan_out
# is taken off both sides, as the RTL ties it low.
EQUIV_SLICE_DEF     ?= build/flow/$(SLICE)/results/asap7/$(SLICE)/base/3_3_place_gp.def
EQUIV_SLICE_NETLIST ?= $(EQUIV_DIR)/agg_slice/placed/agg_slice.v

# Written again on every run, so that no netlist of an earlier layout is checked
$(EQUIV_DIR)/agg_slice/placed/agg_slice.v: $(EQUIV_SLICE_DEF) equiv-always
	mkdir -p $(@D)
	printf '%s\n' $(foreach lef,$(EQUIV_LEFS),'read_lef $(lef)') 'read_def $(EQUIV_SLICE_DEF)' 'write_verilog $@.part' \
	  > $(@D)/write_netlist.tcl
	$(OPENROAD) -no_init -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist.log; exit 1; }
	mv $@.part $@

equiv-slice: $(EQUIV_SLICE_NETLIST)
	$(call equiv_check,designs/$(SLICE).json,$(EQUIV_DIR)/agg_slice,$(EQUIV_SLICE_NETLIST), \
	  --remove-port scan_out, \
	  --remove-port scan_out $(foreach cell,$(EQUIV_PHYSICAL),--drop-cell '$(cell)'), \
	  --constant 'scan_en: 0')

# ----------------------------------------------------------------------------
# Engine after synthesis
# ----------------------------------------------------------------------------
# Each slice is a black box, compared at its pins.
EQUIV_ENGINE_NETLIST ?= $(ENGINE_WORK)/synth/agg_engine.v

equiv-engine: $(EQUIV_ENGINE_NETLIST)
	$(call equiv_check,designs/$(ENGINE).json,$(EQUIV_DIR)/agg_engine,$(EQUIV_ENGINE_NETLIST), \
	  --blackbox agg_slice,,)
