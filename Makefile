# ============================================================================
# Makefile : build, test and sign-off targets of Mapocho-AGG
# ============================================================================
SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/sim.mk
include tools/engine.mk
include tools/equiv.mk
include tools/dft.mk

NUM_CORES ?= 8
KLAYOUT   ?= klayout
PYTHON    ?= python3

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates: the
# stamp file is rewritten only when the hash of its inputs moves.
STAMPS = build/stamps
FORCE:

# $(call content_stamp,INPUTS)
define content_stamp
@mkdir -p $(@D)
@cat $(1) | sha256sum > $@.new
@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
SLICE_FILES   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/agg_slice.json"))["files"]))')
SLICE_WORK    = build/flow/agg_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/agg_slice/base
# A fixed thread count keeps the layout the same from one machine to the next
SLICE_CORES   = 8
SLICE_FLOW    = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/agg_slice/config.mk \
                WORK_HOME=$(CURDIR)/$(SLICE_WORK) NUM_CORES=$(SLICE_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
                -o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.sdc
SLICE_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Constraint files of the two sign-off modes
SLICE_SDC     = constraints/agg_slice_common.sdc constraints/agg_slice_func.sdc constraints/agg_slice_shift.sdc

$(STAMPS)/slice_synth: FORCE
	$(call content_stamp,$(SLICE_FILES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk)

# Each stage of the layout reruns when its own settings and hooks change
SLICE_PLACE_FILES  = flow/agg_slice/config.mk flow/agg_slice/pins.tcl flow/agg_slice/macros.tcl \
                     flow/agg_slice/pdn.tcl flow/agg_slice/scan_stitch.tcl flow/common/scan_swap.tcl \
                     flow/common/save_floorplan.tcl flow/common/save_placement.tcl flow/common/report_placed.tcl
SLICE_CTS_FILES    = flow/agg_slice/clock_tree.mk flow/agg_slice/clock_prepare.tcl flow/agg_slice/clock_repair.tcl \
                     constraints/agg_slice_layout.sdc
SLICE_ROUTE_FILES  = flow/agg_slice/routing.mk flow/agg_slice/route_layers.tcl \
                     flow/agg_slice/save_global_route.tcl flow/agg_slice/save_detail_route.tcl
SLICE_FINISH_FILES = flow/agg_slice/finishing.mk flow/agg_slice/save_fill.tcl flow/agg_slice/report_final.tcl

$(STAMPS)/slice_layout: FORCE
	$(call content_stamp,$(SLICE_PLACE_FILES))

$(STAMPS)/slice_cts: FORCE
	$(call content_stamp,$(SLICE_CTS_FILES))

$(STAMPS)/slice_route: FORCE
	$(call content_stamp,$(SLICE_ROUTE_FILES))

$(STAMPS)/slice_finish: FORCE
	$(call content_stamp,$(SLICE_FINISH_FILES))

$(SLICE_WORK)/synth/agg_slice.v: $(STAMPS)/slice_synth
	mkdir -p $(SLICE_WORK)/synth $(SLICE_RESULTS)
	$(call synthesize,agg_slice,constraints/agg_slice_func.sdc,$@,$(SLICE_WORK)/synth/agg_slice,$(SLICE_FILES)) \
	  > $(SLICE_WORK)/synth/agg_slice.log 2>&1 || { tail -n 20 $(SLICE_WORK)/synth/agg_slice.log; exit 1; }
	cp $@ $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/agg_slice_func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	rm -f $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc

$(SLICE_RESULTS)/3_place.def: $(SLICE_WORK)/synth/agg_slice.v $(STAMPS)/slice_layout
	rm -f $(SLICE_RESULTS)/2_*.odb $(SLICE_RESULTS)/3_*.odb
	$(SLICE_FLOW) place > $(SLICE_WORK)/place.log 2>&1 || { tail -n 30 $(SLICE_WORK)/place.log; exit 1; }
	test -s $@

$(SLICE_RESULTS)/3_3_place_gp.def: $(SLICE_RESULTS)/3_place.def

# Constraints, macros and supplies of the globally placed slice. The shift
# mode's endpoints behind clock gates with the test enable held high are not
# propagated by the open timer, so that mode's constraints are held by the
# sign-off command's early run instead.
CHECK_LIBS = $(wildcard $(foreach group,AO OA INVBUF SIMPLE SEQ,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_[RL]VT_SS_*.lib*)) \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: slice-synth slice-place slice-check slice-picture slice-placed-check
slice-synth: $(SLICE_WORK)/synth/agg_slice.v
slice-place: $(SLICE_RESULTS)/3_place.def

slice-placed-check: $(SLICE_RESULTS)/3_3_place_gp.def
	CHECK_LEFS="$(SLICE_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" CHECK_DEF=$(SLICE_RESULTS)/3_3_place_gp.def \
	  CHECK_SDC=constraints/agg_slice_func.sdc $(OPENROAD) -no_init -exit scripts/check_placed.tcl \
	  > $(SLICE_WORK)/check_placed.log 2>&1 || { grep -E '^FAIL|check_placed' $(SLICE_WORK)/check_placed.log; exit 1; }
	grep -E '^(constraints|macros|supplies|check_placed):' $(SLICE_WORK)/check_placed.log

slice-check: $(SLICE_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --design agg_slice --def $(SLICE_RESULTS)/3_place.def \
	  --config flow/agg_slice/config.mk --limits signoff/agg_slice.limits.toml $(addprefix --lef ,$(SLICE_LEFS))

slice-picture: $(SLICE_RESULTS)/3_place.def
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd lefs="$(SLICE_LEFS)" -rd def=$(SLICE_RESULTS)/3_place.def \
	  -rd png=doc/images/agg_slice_placed.png

# ----------------------------------------------------------------------------
# Slice : clock tree, routing, GDS and views
# ----------------------------------------------------------------------------
# Every stage keeps its database and a DEF, so a change restarts at the stage
# that it touches.
$(SLICE_RESULTS)/4_cts.def: $(SLICE_RESULTS)/3_place.def $(STAMPS)/slice_cts
	rm -f $(SLICE_RESULTS)/4_*.odb
	$(SLICE_FLOW) do-cts > $(SLICE_WORK)/cts.log 2>&1 || { tail -n 30 $(SLICE_WORK)/cts.log; exit 1; }
	test -s $@

$(SLICE_RESULTS)/5_1_grt.def: $(SLICE_RESULTS)/4_cts.def $(STAMPS)/slice_route
	rm -f $(SLICE_RESULTS)/5_*.odb
	$(SLICE_FLOW) do-5_1_grt > $(SLICE_WORK)/grt.log 2>&1 || { tail -n 30 $(SLICE_WORK)/grt.log; exit 1; }
	test -s $@

$(SLICE_RESULTS)/5_2_route.def: $(SLICE_RESULTS)/5_1_grt.def
	rm -f $(SLICE_RESULTS)/5_2_*.odb
	$(SLICE_FLOW) do-5_2_route > $(SLICE_WORK)/route.log 2>&1 || { tail -n 30 $(SLICE_WORK)/route.log; exit 1; }
	test -s $@

# Fill cells, the final database, DEF and netlist, then the GDS
$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_2_route.def $(STAMPS)/slice_finish
	rm -f $(SLICE_RESULTS)/5_3_*.odb $(SLICE_RESULTS)/5_route.* $(SLICE_RESULTS)/6_*
	$(SLICE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > $(SLICE_WORK)/finish.log 2>&1 \
	  || { tail -n 30 $(SLICE_WORK)/finish.log; exit 1; }
	test -s $(SLICE_RESULTS)/6_final.def
	test -s $@

$(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.v: $(SLICE_RESULTS)/6_final.gds

# Hand-off views of the routed slice. Each corner's Liberty is written in a
# session of its own, from the constraints without the port driver.
SLICE_ROUTED_VIEWS = build/views/agg_slice_routed

$(STAMPS)/slice_routed_views: FORCE
	$(call content_stamp,flow/agg_slice/abstract.tcl $(SLICE_SDC))

$(SLICE_ROUTED_VIEWS)/agg_slice.lef: $(SLICE_RESULTS)/6_final.gds $(STAMPS)/slice_routed_views
	rm -rf $(SLICE_ROUTED_VIEWS)
	mkdir -p $(SLICE_ROUTED_VIEWS)
	$(foreach corner,SS TT FF,$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/agg_slice/abstract.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEWS_DIR=$(CURDIR)/$(SLICE_ROUTED_VIEWS) \
	  > $(SLICE_WORK)/views_$(corner).log 2>&1 || { tail -n 20 $(SLICE_WORK)/views_$(corner).log; exit 1; };)
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_ROUTED_VIEWS)/agg_slice.v
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_ROUTED_VIEWS)/agg_slice.gds
	cp $(SLICE_SDC) $(SLICE_ROUTED_VIEWS)/
	test -s $@

.PHONY: slice-cts slice-grt slice-route slice-views slice-routed-picture
slice-cts: $(SLICE_RESULTS)/4_cts.def
slice-grt: $(SLICE_RESULTS)/5_1_grt.def
slice-route: $(SLICE_RESULTS)/6_final.gds
slice-views: $(SLICE_ROUTED_VIEWS)/agg_slice.lef

slice-routed-picture: $(SLICE_RESULTS)/6_final.def
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd lefs="$(SLICE_LEFS)" -rd def=$(SLICE_RESULTS)/6_final.def \
	  -rd png=doc/images/agg_slice_routed.png

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
# The engine sees each slice through its LEF and one timing view a corner,
# written from the slice's placed database.
$(STAMPS)/slice_views: $(SLICE_RESULTS)/3_place.def FORCE
	$(call content_stamp,$(SLICE_RESULTS)/3_place.def flow/agg_slice_abstract/abstract.tcl constraints/agg_slice_*.sdc)

$(SLICE_VIEWS)/agg_slice.lef: $(STAMPS)/slice_views
	mkdir -p $(SLICE_VIEWS)
	$(foreach corner,$(SLICE_CORNERS),$(call slice_view,$(corner)) > $(SLICE_VIEWS)/abstract_$(corner).log 2>&1 \
	  || { tail -n 20 $(SLICE_VIEWS)/abstract_$(corner).log; exit 1; };)
	test -s $@

$(STAMPS)/engine_synth: FORCE
	$(call content_stamp,$(ENGINE_FILES) constraints/agg_engine_*.sdc tools/synth.tcl tools/tools.mk tools/engine.mk)

$(ENGINE_WORK)/synth/agg_engine.v: $(STAMPS)/engine_synth $(SLICE_VIEWS)/agg_slice.lef
	mkdir -p $(ENGINE_WORK)/synth $(ENGINE_RESULTS)
	$(call synthesize_engine,$@,$(ENGINE_WORK)/synth/agg_engine) > $(ENGINE_WORK)/synth/agg_engine.log 2>&1 \
	  || { tail -n 20 $(ENGINE_WORK)/synth/agg_engine.log; exit 1; }
	cp $@ $(ENGINE_RESULTS)/1_2_yosys.v
	cp constraints/agg_engine_func.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc
	rm -f $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_RESULTS)/1_synth.sdc

$(STAMPS)/engine_layout: FORCE
	$(call content_stamp,flow/agg_engine/* flow/common/*)

$(ENGINE_RESULTS)/3_place.def: $(ENGINE_WORK)/synth/agg_engine.v $(STAMPS)/engine_layout
	rm -f $(ENGINE_RESULTS)/2_*.odb $(ENGINE_RESULTS)/3_*.odb
	$(ENGINE_FLOW) place > $(ENGINE_WORK)/place.log 2>&1 || { tail -n 30 $(ENGINE_WORK)/place.log; exit 1; }
	test -s $@

ENGINE_LEFS = $(SLICE_LEFS) $(SLICE_VIEWS)/agg_slice.lef

.PHONY: engine-synth engine-place engine-check engine-picture
engine-synth: $(ENGINE_WORK)/synth/agg_engine.v
engine-place: $(ENGINE_RESULTS)/3_place.def

engine-check: $(ENGINE_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --design agg_engine --def $(ENGINE_RESULTS)/3_place.def \
	  --config flow/agg_engine/config.mk --limits signoff/agg_engine.limits.toml $(addprefix --lef ,$(ENGINE_LEFS))

engine-picture: $(ENGINE_RESULTS)/3_place.def
	PICTURE_RESOLUTION=0.35 PICTURE_LEFS="$(ENGINE_LEFS)" PICTURE_DEF=$(ENGINE_RESULTS)/3_place.def \
	  PICTURE_PNG=doc/images/agg_engine_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/agg_engine/picture.tcl > $(ENGINE_WORK)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Slot counts
# ----------------------------------------------------------------------------
# The RTL must elaborate at the ends of the slot range that the widths and
# register map are laid out for, with every width taken from NUM_SLOTS.
ENGINE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/agg_engine.json"))["files"] if not f.endswith("agg_pkg.sv")))')

.PHONY: sizes
sizes:
	@mkdir -p build/elab
	@for slots in 24 48; do \
	  sed "s/NUM_SLOTS   = 32;/NUM_SLOTS   = $$slots;/" rtl/agg_pkg.sv > build/elab/agg_pkg_$$slots.sv; \
	  grep -q "NUM_SLOTS   = $$slots;" build/elab/agg_pkg_$$slots.sv || { echo "sizes: NUM_SLOTS not found in rtl/agg_pkg.sv"; exit 1; }; \
	  verilator --lint-only -Wno-fatal -Wno-SPECIFYIGN --top-module agg_engine build/elab/agg_pkg_$$slots.sv $(ENGINE_RTL) \
	    tb/models/fakeregfile_128x64.sv $(KIT_CELL_MODELS) > build/elab/lint_$$slots.log 2>&1 \
	    || { grep '%Error' build/elab/lint_$$slots.log | head; echo "sizes: $$slots slots FAIL"; exit 1; }; \
	  echo "sizes: agg_engine elaborates at $$slots slots"; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: test function early
test: function slice-place slice-placed-check slice-check equiv-slice equiv-engine early engine-place engine-check dft sizes

function:
	signoff run signoff/agg_slice.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci_slice_function
	signoff run signoff/agg_engine.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci_engine_function

early: $(SLICE_RESULTS)/3_place.def $(ENGINE_WORK)/synth/agg_engine.v
	signoff run signoff/agg_slice.toml --early $(SLICE_RESULTS)/3_place.def -j $(NUM_CORES) --out build/signoff/ci_slice_early
	signoff run signoff/agg_engine.toml --early $(ENGINE_WORK)/synth/agg_engine.v -j $(NUM_CORES) --out build/signoff/ci_engine_early

# ----------------------------------------------------------------------------
# Simulation and models
# ----------------------------------------------------------------------------
.PHONY: sim model
sim: sim-slice sim-engine

model:
	model/run_models.sh build/model
