# ============================================================================
# Makefile : build, test and sign-off targets of Mapocho-AGG
# ============================================================================
SHELL := /bin/bash
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Product
# ----------------------------------------------------------------------------
# SLOTS = 48 builds the derivative's levels, agg_slice48 and agg_engine48,
# from the same RTL with AGG_NUM_SLOTS defined. Their RTL and netlists keep
# the module names agg_slice and agg_engine, which the testbench names, and
# their hand-off views carry the level names.
SLOTS        ?= 32
LEVEL_SUFFIX  = $(filter-out 32,$(SLOTS))
SLICE         = agg_slice$(LEVEL_SUFFIX)
ENGINE        = agg_engine$(LEVEL_SUFFIX)
RTL_DEFINES   = $(if $(LEVEL_SUFFIX),AGG_NUM_SLOTS=$(SLOTS))

include tools/tools.mk
include tools/sim.mk
include tools/engine.mk
include tools/equiv.mk
include tools/dft.mk
include tools/eco.mk

NUM_CORES ?= 8
PYTHON    ?= python3

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates: the
# stamp file is rewritten only when the hash of its inputs moves.
STAMPS = build/stamps$(LEVEL_SUFFIX)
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
SLICE_FILES   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(SLICE).json"))["files"]))')
SLICE_WORK    = build/flow/$(SLICE)
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/$(SLICE)/base
# A fixed thread count keeps the layout the same from one machine to the next
SLICE_CORES   = 8
SLICE_FLOW    = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(SLICE)/config.mk \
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
SLICE_CONFIGS      = $(sort flow/agg_slice/config.mk flow/$(SLICE)/config.mk)
SLICE_PLACE_FILES  = $(SLICE_CONFIGS) flow/agg_slice/pins.tcl flow/agg_slice/macros.tcl \
                     flow/agg_slice/pdn.tcl flow/agg_slice/scan_stitch.tcl flow/common/scan_swap.tcl \
                     flow/common/save_floorplan.tcl flow/common/save_placement.tcl flow/common/report_placed.tcl \
                     flow/agg_slice/spares.tcl flow/common/spare_cells.tcl
SLICE_CTS_FILES    = flow/agg_slice/clock_tree.mk flow/agg_slice/clock_prepare.tcl flow/agg_slice/clock_repair.tcl \
                     constraints/agg_slice_layout.sdc flow/common/timing_repair.tcl flow/common/branch_hold.tcl
SLICE_ROUTE_FILES  = flow/agg_slice/routing.mk flow/agg_slice/route_layers.tcl \
                     flow/common/save_global_route.tcl flow/common/route_repair.tcl flow/common/route_timing.tcl
SLICE_FINISH_FILES = flow/agg_slice/finishing.mk flow/common/save_fill.tcl flow/common/report_final.tcl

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
	$(PYTHON) scripts/check_floorplan.py --design $(SLICE) --def $(SLICE_RESULTS)/3_place.def \
	  $(addprefix --config ,$(SLICE_CONFIGS)) --limits signoff/$(SLICE).limits.toml $(addprefix --lef ,$(SLICE_LEFS))
	$(PYTHON) scripts/check_spares.py --def $(SLICE_RESULTS)/3_place.def $(addprefix --config ,$(SLICE_CONFIGS)) \
	  $(addprefix --lef ,$(SLICE_LEFS))

# Layout pictures of both levels, coloured by unit
PICTURE_DIR ?= doc/images

slice-picture: $(SLICE_RESULTS)/3_place.def
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/layout_picture.py --level agg_slice --def $< $(addprefix --lef ,$(SLICE_LEFS)) \
	  --name $(SLICE) --png $(PICTURE_DIR)/$(SLICE)_placed.png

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
# session of its own, from the constraints without the port driver. Each
# mode's constraints are then written whole, in OpenROAD, as an SDC that
# stands alone.
SLICE_ROUTED_VIEWS = build/views/$(SLICE)_routed

$(STAMPS)/slice_routed_views: FORCE
	$(call content_stamp,flow/common/abstract.tcl flow/common/handoff_sdc.tcl $(SLICE_SDC))

$(SLICE_ROUTED_VIEWS)/agg_slice.lef: $(SLICE_RESULTS)/6_final.gds $(STAMPS)/slice_routed_views
	rm -rf $(SLICE_ROUTED_VIEWS)
	mkdir -p $(SLICE_ROUTED_VIEWS)
	$(foreach corner,SS TT FF,$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEWS_DIR=$(CURDIR)/$(SLICE_ROUTED_VIEWS) \
	  > $(SLICE_WORK)/views_$(corner).log 2>&1 || { tail -n 20 $(SLICE_WORK)/views_$(corner).log; exit 1; };)
	$(foreach mode,func shift,$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl OPENROAD_EXE=$(OPENROAD) \
	  RUN_LOG_NAME_STEM=handoff_$(mode) VIEW_MODE=$(mode) VIEWS_DIR=$(CURDIR)/$(SLICE_ROUTED_VIEWS) \
	  > $(SLICE_WORK)/handoff_$(mode).log 2>&1 || { tail -n 20 $(SLICE_WORK)/handoff_$(mode).log; exit 1; };)
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_ROUTED_VIEWS)/agg_slice.v
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_ROUTED_VIEWS)/agg_slice.gds
	test -s $(SLICE_ROUTED_VIEWS)/agg_slice_func.sdc
	test -s $(SLICE_ROUTED_VIEWS)/agg_slice_shift.sdc
	test -s $@

.PHONY: slice-cts slice-grt slice-route slice-views slice-routed-picture
slice-cts: $(SLICE_RESULTS)/4_cts.def
slice-grt: $(SLICE_RESULTS)/5_1_grt.def
slice-route: $(SLICE_RESULTS)/6_final.gds
slice-views: $(SLICE_ROUTED_VIEWS)/agg_slice.lef

slice-routed-picture: $(SLICE_RESULTS)/6_final.def
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/layout_picture.py --level agg_slice --def $< $(addprefix --lef ,$(SLICE_LEFS)) --wires \
	  --name $(SLICE) --png $(PICTURE_DIR)/$(SLICE)_routed.png

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
# The engine sees each slice through the routed slice's LEF and one timing
# view a corner (slice-views).
$(STAMPS)/engine_synth: FORCE
	$(call content_stamp,$(ENGINE_FILES) constraints/agg_engine_*.sdc tools/synth.tcl tools/tools.mk tools/engine.mk)

$(ENGINE_WORK)/synth/agg_engine.v: $(STAMPS)/engine_synth $(SLICE_ROUTED_VIEWS)/agg_slice.lef
	mkdir -p $(ENGINE_WORK)/synth $(ENGINE_RESULTS)
	$(call synthesize_engine,$@,$(ENGINE_WORK)/synth/agg_engine) > $(ENGINE_WORK)/synth/agg_engine.log 2>&1 \
	  || { tail -n 20 $(ENGINE_WORK)/synth/agg_engine.log; exit 1; }
	cp $@ $(ENGINE_RESULTS)/1_2_yosys.v
	cp constraints/agg_engine_func.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc
	rm -f $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_RESULTS)/1_synth.sdc

# Each stage of the layout reruns when its own settings and hooks change
ENGINE_CONFIGS      = $(sort flow/agg_engine/config.mk flow/$(ENGINE)/config.mk)
ENGINE_PLACE_FILES  = $(ENGINE_CONFIGS) flow/agg_engine/outline.tcl flow/agg_engine/column.tcl \
                      flow/agg_engine/netlist.tcl flow/agg_engine/pins.tcl flow/agg_engine/macros.tcl \
                      flow/agg_engine/regions.tcl flow/agg_engine/pdn.tcl flow/agg_engine/bumps.tcl \
                      flow/agg_engine/scan_stitch.tcl flow/common/scan_swap.tcl flow/common/save_placement.tcl \
                      flow/common/report_placed.tcl flow/agg_engine/spares.tcl flow/common/spare_cells.tcl \
                      flow/agg_engine/revision_ties.tcl
ENGINE_CTS_FILES    = flow/agg_engine/clock_tree.mk flow/agg_engine/clock_prepare.tcl flow/agg_engine/clock_repair.tcl \
                      constraints/agg_engine_layout.sdc flow/common/timing_repair.tcl flow/common/branch_hold.tcl
ENGINE_ROUTE_FILES  = flow/agg_engine/routing.mk flow/agg_engine/route_layers.tcl flow/agg_engine/route_hold_eco.tcl \
                      flow/common/save_global_route.tcl flow/common/route_repair.tcl flow/common/route_timing.tcl
ENGINE_FINISH_FILES = flow/agg_engine/finishing.mk flow/common/save_fill.tcl flow/agg_engine/supply_layers.tcl \
                      flow/agg_engine/report_final.tcl flow/common/report_final.tcl

$(STAMPS)/engine_layout: FORCE
	$(call content_stamp,$(ENGINE_PLACE_FILES))

$(STAMPS)/engine_cts: FORCE
	$(call content_stamp,$(ENGINE_CTS_FILES))

$(STAMPS)/engine_route: FORCE
	$(call content_stamp,$(ENGINE_ROUTE_FILES))

$(STAMPS)/engine_finish: FORCE
	$(call content_stamp,$(ENGINE_FINISH_FILES))

$(ENGINE_RESULTS)/3_place.def: $(ENGINE_WORK)/synth/agg_engine.v $(STAMPS)/engine_layout
	rm -f $(ENGINE_RESULTS)/2_*.odb $(ENGINE_RESULTS)/3_*.odb
	$(ENGINE_FLOW) place > $(ENGINE_WORK)/place.log 2>&1 || { tail -n 30 $(ENGINE_WORK)/place.log; exit 1; }
	test -s $@

ENGINE_LEFS = $(SLICE_LEFS) $(SLICE_VIEWS)/agg_slice.lef

.PHONY: engine-synth engine-place engine-check engine-picture
engine-synth: $(ENGINE_WORK)/synth/agg_engine.v
engine-place: $(ENGINE_RESULTS)/3_place.def

engine-check: $(ENGINE_RESULTS)/3_place.def $(SLICE_RESULTS)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --design $(ENGINE) --def $(ENGINE_RESULTS)/3_place.def \
	  $(addprefix --config ,$(ENGINE_CONFIGS)) --limits signoff/$(ENGINE).limits.toml $(addprefix --lef ,$(ENGINE_LEFS)) \
	  --block-def agg_slice=$(SLICE_RESULTS)/6_final.def
	$(PYTHON) scripts/check_spares.py --def $(ENGINE_RESULTS)/3_place.def $(addprefix --config ,$(ENGINE_CONFIGS)) \
	  $(addprefix --lef ,$(ENGINE_LEFS))

# The small picture merges cells closer than 1.2 um, because a cell is
# narrower than a pixel at its scale
engine-picture: $(ENGINE_RESULTS)/3_place.def
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/layout_picture.py --level agg_engine --def $< $(addprefix --lef ,$(ENGINE_LEFS)) \
	  --name $(ENGINE) --png $(PICTURE_DIR)/$(ENGINE)_placed.png
	$(PYTHON) scripts/layout_picture.py --level agg_engine --def $< $(addprefix --lef ,$(ENGINE_LEFS)) \
	  --scale 1.3 --text 16 --merge 0.6 --name $(ENGINE) --png $(PICTURE_DIR)/$(ENGINE)_small.png

# ----------------------------------------------------------------------------
# Engine : clock tree, routing, GDS and views
# ----------------------------------------------------------------------------
$(ENGINE_RESULTS)/4_cts.def: $(ENGINE_RESULTS)/3_place.def $(STAMPS)/engine_cts
	rm -f $(ENGINE_RESULTS)/4_*.odb
	$(ENGINE_FLOW) do-cts > $(ENGINE_WORK)/cts.log 2>&1 || { tail -n 30 $(ENGINE_WORK)/cts.log; exit 1; }
	test -s $@

$(ENGINE_RESULTS)/5_1_grt.def: $(ENGINE_RESULTS)/4_cts.def $(STAMPS)/engine_route
	rm -f $(ENGINE_RESULTS)/5_*.odb
	$(ENGINE_FLOW) do-5_1_grt > $(ENGINE_WORK)/grt.log 2>&1 || { tail -n 30 $(ENGINE_WORK)/grt.log; exit 1; }
	test -s $@

$(ENGINE_RESULTS)/5_2_route.def: $(ENGINE_RESULTS)/5_1_grt.def
	rm -f $(ENGINE_RESULTS)/5_2_*.odb
	$(ENGINE_FLOW) do-5_2_route > $(ENGINE_WORK)/route.log 2>&1 || { tail -n 30 $(ENGINE_WORK)/route.log; exit 1; }
	test -s $@

# Fill cells, the final database, DEF and netlist, then the GDS merged with
# the slices' own
$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/5_2_route.def $(STAMPS)/engine_finish
	rm -f $(ENGINE_RESULTS)/5_3_*.odb $(ENGINE_RESULTS)/5_route.* $(ENGINE_RESULTS)/6_*
	$(ENGINE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > $(ENGINE_WORK)/finish.log 2>&1 \
	  || { tail -n 30 $(ENGINE_WORK)/finish.log; exit 1; }
	test -s $(ENGINE_RESULTS)/6_final.def
	test -s $@

$(ENGINE_RESULTS)/6_final.def $(ENGINE_RESULTS)/6_final.v: $(ENGINE_RESULTS)/6_final.gds

# Hand-off views of the routed engine, each corner's Liberty and parasitics
# in a session of its own, from the constraints without the port driver,
# then each mode's whole constraints as an SDC that stands alone
ENGINE_VIEWS = build/views/$(ENGINE)
ENGINE_SDC   = constraints/agg_engine_common.sdc constraints/agg_engine_func.sdc constraints/agg_engine_shift.sdc

$(STAMPS)/engine_views: FORCE
	$(call content_stamp,flow/common/abstract.tcl flow/common/handoff_sdc.tcl $(ENGINE_SDC))

$(ENGINE_VIEWS)/agg_engine.lef: $(ENGINE_RESULTS)/6_final.gds $(STAMPS)/engine_views
	rm -rf $(ENGINE_VIEWS)
	mkdir -p $(ENGINE_VIEWS)
	$(foreach corner,SS TT FF,$(ENGINE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEWS_DIR=$(CURDIR)/$(ENGINE_VIEWS) \
	  > $(ENGINE_WORK)/views_$(corner).log 2>&1 || { tail -n 20 $(ENGINE_WORK)/views_$(corner).log; exit 1; };)
	$(foreach mode,func shift,$(ENGINE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl OPENROAD_EXE=$(OPENROAD) \
	  RUN_LOG_NAME_STEM=handoff_$(mode) VIEW_MODE=$(mode) VIEWS_DIR=$(CURDIR)/$(ENGINE_VIEWS) \
	  > $(ENGINE_WORK)/handoff_$(mode).log 2>&1 || { tail -n 20 $(ENGINE_WORK)/handoff_$(mode).log; exit 1; };)
	cp $(ENGINE_RESULTS)/6_final.v $(ENGINE_VIEWS)/agg_engine.v
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_VIEWS)/agg_engine.gds
	test -s $(ENGINE_VIEWS)/agg_engine_ff.lib
	test -s $(ENGINE_VIEWS)/agg_engine_func.sdc
	test -s $(ENGINE_VIEWS)/agg_engine_shift.sdc
	test -s $@

.PHONY: engine-cts engine-grt engine-route engine-views engine-routed-picture
engine-cts: $(ENGINE_RESULTS)/4_cts.def
engine-grt: $(ENGINE_RESULTS)/5_1_grt.def
engine-route: $(ENGINE_RESULTS)/6_final.gds
engine-views: $(ENGINE_VIEWS)/agg_engine.lef

engine-routed-picture: $(ENGINE_RESULTS)/6_final.def
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/layout_picture.py --level agg_engine --def $< $(addprefix --lef ,$(ENGINE_LEFS)) --wires \
	  --name $(ENGINE) --png $(PICTURE_DIR)/$(ENGINE)_routed.png

# Close-up of the patched engine with the spares that the patch uses. The
# list is written with the patch, ahead of the route.
ECO_PICTURE_WINDOW ?= 0 248 55 303

.PHONY: engine-patch-picture
engine-patch-picture: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/layout_picture.py --level agg_engine --def $< $(addprefix --lef ,$(ENGINE_LEFS)) --wires \
	  --window $(ECO_PICTURE_WINDOW) --highlight $(ECO_DIR)/spares_used.txt \
	  --png $(PICTURE_DIR)/agg_engine_eco_patch.png

# Each bad input must make the picture script fail with its own message: a
# missing DEF, the engine with its ring node renamed, the engine with its
# scan pins renamed, the slice without its nets, a placed DEF drawn as routed,
# a window beside the die and a highlight list that names a missing instance
PICTURE_BAD_DIR ?= build/picture_bad

# $(call picture_fails,OPTIONS,MESSAGE)
define picture_fails
$(PYTHON) scripts/layout_picture.py $(1) $(addprefix --lef ,$(ENGINE_LEFS)) --png $(PICTURE_BAD_DIR)/bad.png \
  > $(PICTURE_BAD_DIR)/bad.log 2>&1 && { echo "picture-bad: passed with $(1)"; exit 1; } || true
grep 'FAIL, $(2)' $(PICTURE_BAD_DIR)/bad.log
endef

.PHONY: picture-bad
picture-bad: $(ENGINE_RESULTS)/3_place.def $(SLICE_RESULTS)/3_place.def
	@mkdir -p $(PICTURE_BAD_DIR)
	sed 's/u_ring\./u_loop./g' $(ENGINE_RESULTS)/3_place.def > $(PICTURE_BAD_DIR)/no_ring_node.def
	sed 's/scan_/test_/g' $(ENGINE_RESULTS)/3_place.def > $(PICTURE_BAD_DIR)/no_scan_pins.def
	awk '/^NETS/ {skip = 1; print "NETS 0 ;"} /^END NETS/ {skip = 0} !skip' $(SLICE_RESULTS)/3_place.def \
	  > $(PICTURE_BAD_DIR)/no_nets.def
	printf '# spares\nspare_g99_nand2_7 NAND2x1_ASAP7_75t_R\n' > $(PICTURE_BAD_DIR)/missing_spare.txt
	$(call picture_fails,--level agg_slice --def $(PICTURE_BAD_DIR)/missing.def,.*missing.def is missing)
	$(call picture_fails,--level agg_engine --def $(PICTURE_BAD_DIR)/no_ring_node.def,no cell of the unit ring node)
	$(call picture_fails,--level agg_engine --def $(PICTURE_BAD_DIR)/no_scan_pins.def,no port or block pin of the unit scan)
	$(call picture_fails,--level agg_slice --def $(PICTURE_BAD_DIR)/no_nets.def,.* of the cells have no unit)
	$(call picture_fails,--level agg_slice --def $(SLICE_RESULTS)/3_place.def --wires,no routed wires)
	$(call picture_fails,--level agg_engine --def $(ENGINE_RESULTS)/3_place.def \
	  --window 1000 0 1050 50,the window .* lies outside the die)
	$(call picture_fails,--level agg_engine --def $(ENGINE_RESULTS)/3_place.def \
	  --highlight $(PICTURE_BAD_DIR)/missing_spare.txt,1 highlighted instances not in the DEF)
	@echo "picture-bad: every bad input failed"

# ----------------------------------------------------------------------------
# Release 1.1 base, rebuilt from its commit
# ----------------------------------------------------------------------------
# Release 1.2's register map patch was made on release 1.1's routed engine,
# whose nets the check of room for a second change below reads. That engine
# is rebuilt by the flow of its own commit, from a tree of that commit
# alone, and its routed DEFs must equal those of run R17 byte for byte.
BASE_COMMIT     = cb82a4c
BASE_DIR        = build/base
BASE_STAMP      = $(BASE_DIR)/built_$(BASE_COMMIT)
BASE_RESULTS    = $(BASE_DIR)/build/flow_engine/agg_engine/results/asap7/agg_engine/base
BASE_VIEWS      = $(BASE_DIR)/build/views/agg_slice_routed
BASE_SLICE_DEF  = $(BASE_DIR)/build/flow/agg_slice/results/asap7/agg_slice/base/6_final.def
BASE_ENGINE_DEF = $(BASE_RESULTS)/6_final.def
BASE_SLICE_SHA  = fc32c401af7f1acb55d7fdd91e001fc9d3b4bfaa44918d554d68cd23ce845d34
BASE_ENGINE_SHA = 3ea71c73aa4035e0744409645c37a535c2478f9c3fbef8410ea69412b98f34c4

$(BASE_STAMP):
	rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_DIR)
	$(MAKE) -C $(BASE_DIR) --no-print-directory engine-route > $(BASE_DIR)/base.log 2>&1 \
	  || { tail -n 20 $(BASE_DIR)/base.log; echo "base: release 1.1 did not build"; exit 1; }
	echo "$(BASE_SLICE_SHA)  $(BASE_SLICE_DEF)" | sha256sum --check --quiet \
	  || { echo "base: the slice's routed DEF differs from run R17's"; exit 1; }
	echo "$(BASE_ENGINE_SHA)  $(BASE_ENGINE_DEF)" | sha256sum --check --quiet \
	  || { echo "base: the engine's routed DEF differs from run R17's"; exit 1; }
	@echo "base: release 1.1 rebuilt from $(BASE_COMMIT), routed DEFs equal run R17's"
	touch $@

$(addprefix $(BASE_RESULTS)/,5_route.odb 5_route.sdc 6_final.v 6_final.def) \
$(addprefix $(BASE_VIEWS)/agg_slice,.lef .gds _ss.lib _tt.lib _ff.lib): $(BASE_STAMP)

.PHONY: base
base: $(BASE_STAMP)

# ----------------------------------------------------------------------------
# Functional patch of the routed engine
# ----------------------------------------------------------------------------
# The new RTL's netlist is compared with the routed base by register name.
# Each base net whose function must change takes it from a small cone of the
# new netlist, mapped onto the types of the spare mix and assigned to the
# nearest free spares of those types.
ECO_DIR         = build/eco
ECO_SPARE_TYPES = $(filter-out DFF%,$(shell sed -n '/^export SPARE_CELLS/,/[^\\]$$/p' flow/agg_engine/config.mk \
                    | tr -d '\\' | sed 's/export SPARE_CELLS *=//'))
ECO_PATCH_FILES = scripts/eco_patch.py scripts/netlist_model.py scripts/eco_assign.py

ECO_REACH       = $(shell sed -n 's/^export SPARE_MAX_DISTANCE *= *//p' flow/agg_engine/config.mk)

# The base netlist and layout, and the new netlist, may be given on the
# command line, to search a patch on another layout
ECO_BASE_NETLIST ?= $(ECO_BASE_RESULTS)/6_final.v
ECO_BASE_DEF     ?= $(ECO_BASE_RESULTS)/6_final.def
ECO_NEW_NETLIST  ?= $(ENGINE_WORK)/synth/agg_engine.v

$(ECO_DIR)/patch.v: $(ECO_NEW_NETLIST) $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) \
                    $(ECO_BASE_SLICE_VIEWS)/agg_slice_ss.lib $(ECO_PATCH_FILES)
	@mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/eco_patch.py --base $(ECO_BASE_NETLIST) --new $(ECO_NEW_NETLIST) \
	  $(addprefix --lib ,$(filter-out %fakeregfile_128x64.lib,$(call flat_libs,SS))) \
	  --block-lib $(ECO_BASE_SLICE_VIEWS)/agg_slice_ss.lib --hold scan_en=0 \
	  --skip-port 'scan_out.*' --skip-pin 'scan_in.*' --patterns 8192 \
	  --def $(ECO_BASE_DEF) --reach $(ECO_REACH) --config flow/agg_engine/config.mk \
	  --json $(ECO_DIR)/patch.json --verilog $@ > $(ECO_DIR)/patch.log 2>&1 \
	  || { grep -v '^  changed' $(ECO_DIR)/patch.log | tail -n 12; exit 1; }
	grep -E '^eco_patch: (round|tie bit|the tie moves|the rewired|[0-9]+ nets)' $(ECO_DIR)/patch.log

$(ECO_DIR)/patch_mapped.v: $(ECO_DIR)/patch.v tools/eco_map.tcl
	$(call eco_map,$<,$@,$(ECO_SPARE_TYPES)) > $(ECO_DIR)/map.log 2>&1 || { tail -n 20 $(ECO_DIR)/map.log; exit 1; }

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch_mapped.v $(ECO_BASE_DEF) scripts/eco_assign.py
	$(PYTHON) scripts/eco_assign.py --patch $(ECO_DIR)/patch.json --mapped $< --def $(ECO_BASE_DEF) \
	  --config flow/agg_engine/config.mk --tcl $@ --used $(ECO_DIR)/spares_used.txt --report $(ECO_DIR)/assignment.txt

.PHONY: eco-patch
eco-patch: $(ECO_DIR)/patch.tcl

# The worst path through each spare of the patch, at SS for setup and FF for
# hold in both modes, on the ECO's routed netlist and its extracted
# parasitics (one extraction, read at both corners)
ECO_PATHS_DIR  = build/eco_timing
ECO_PATH_RUNS  = SS_func_max FF_func_min SS_shift_max FF_shift_min
eco_path_word  = $(word $(1),$(subst _, ,$*))

$(ECO_PATHS_DIR)/%.log: $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/patch.tcl scripts/eco_paths.tcl
	@mkdir -p $(ECO_PATHS_DIR)
	ECO_LEFS="$(ENGINE_LEFS)" ECO_DEF=$(ECO_RESULTS)/6_final.def ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_LIBS="$(call flat_libs,$(call eco_path_word,1)) $(SLICE_ROUTED_VIEWS)/agg_slice_$(if $(filter SS,$(call eco_path_word,1)),ss,ff).lib" \
	  ECO_SDC=constraints/agg_engine_$(call eco_path_word,2).sdc ECO_USED=$(ECO_DIR)/spares_used.txt \
	  ECO_DELAY=$(call eco_path_word,3) $(OPENROAD) -no_init -exit scripts/eco_paths.tcl > $@.new 2>&1 \
	  || { tail -n 5 $@.new; echo "eco-paths: $* did not run"; exit 1; }
	mv $@.new $@

.PHONY: eco-paths
eco-paths: $(foreach run,$(ECO_PATH_RUNS),$(ECO_PATHS_DIR)/$(run).log)
	@for run in $(ECO_PATH_RUNS); do echo "== $$run"; grep '^eco_paths' $(ECO_PATHS_DIR)/$$run.log; done

# A patch of the parity of 64 registers needs 63 XOR2 cells, against one in
# each spare group. The assignment must fail on it.
ECO_BAD_DIR = build/eco_bad

.PHONY: eco-assign-bad
eco-assign-bad: $(ECO_BASE_RESULTS)/6_final.v $(ECO_BASE_RESULTS)/6_final.def
	@mkdir -p $(ECO_BAD_DIR)
	$(PYTHON) tests/cases/eco_xor_patch.py $(ECO_BASE_RESULTS)/6_final.v $(ECO_BAD_DIR)/patch.json $(ECO_BAD_DIR)/patch.v
	$(call eco_map,$(ECO_BAD_DIR)/patch.v,$(ECO_BAD_DIR)/patch_mapped.v,$(ECO_SPARE_TYPES)) \
	  > $(ECO_BAD_DIR)/map.log 2>&1 || { tail -n 20 $(ECO_BAD_DIR)/map.log; exit 1; }
	@echo "eco-assign-bad: $$(grep -c '^ *XOR2x2_ASAP7_75t_R' $(ECO_BAD_DIR)/patch_mapped.v) XOR2 cells in the mapped patch"
	$(PYTHON) scripts/eco_assign.py --patch $(ECO_BAD_DIR)/patch.json --mapped $(ECO_BAD_DIR)/patch_mapped.v \
	  --def $(ECO_BASE_RESULTS)/6_final.def --config flow/agg_engine/config.mk --tcl $(ECO_BAD_DIR)/patch.tcl \
	  --used $(ECO_BAD_DIR)/spares_used.txt --report $(ECO_BAD_DIR)/assignment.txt > $(ECO_BAD_DIR)/assign.log 2>&1 \
	  && { echo "eco-assign-bad: the assignment passed"; exit 1; } || true
	grep 'FAIL, XOR2x2_ASAP7_75t_R runs out' $(ECO_BAD_DIR)/assign.log
	@echo "eco-assign-bad: the assignment failed as expected"

# ----------------------------------------------------------------------------
# Room for a second register map change
# ----------------------------------------------------------------------------
# Release 1.2's register map patch of 16 gates (run R19) is laid on the
# routed engine, each of its nets replaced by the net that carries the same
# function, and assigned to the spares twice: to the free spares, then to
# those that the first assignment leaves. Both must fit within reach.
SECOND_DIR      ?= build/eco_second
SECOND_DEF      ?= $(ENGINE_RESULTS)/6_final.def
SECOND_NETLIST  ?= $(ENGINE_RESULTS)/6_final.v
SECOND_LIBS      = $(addprefix --lib ,$(filter-out %fakeregfile_128x64.lib,$(call flat_libs,SS))) \
                   --block-lib $(BASE_VIEWS)/agg_slice_ss.lib

# $(call second_change,DEF,FOLDER)
define second_change
@mkdir -p $(2)
$(PYTHON) tests/cases/eco_register_patch.py --base $(BASE_RESULTS)/6_final.v --new $(SECOND_NETLIST) --def $(1) \
  $(SECOND_LIBS) --hold scan_en=0 --json $(2)/patch.json --verilog $(2)/patch_mapped.v > $(2)/patch.log 2>&1 \
  || { tail -n 5 $(2)/patch.log; exit 1; }
$(PYTHON) scripts/eco_assign.py --patch $(2)/patch.json --mapped $(2)/patch_mapped.v --def $(1) \
  --config flow/agg_engine/config.mk --tcl $(2)/first.tcl --used $(2)/first_used.txt \
  --report $(2)/first.txt > $(2)/first.log 2>&1 || { grep '^eco_assign' $(2)/first.log; exit 1; }
$(PYTHON) scripts/eco_assign.py --patch $(2)/patch.json --mapped $(2)/patch_mapped.v --def $(1) \
  --config flow/agg_engine/config.mk --taken $(2)/first_used.txt --tcl $(2)/second.tcl \
  --used $(2)/second_used.txt --report $(2)/second.txt > $(2)/second.log 2>&1 \
  || { grep '^eco_assign' $(2)/second.log; exit 1; }
@grep -h '^eco_assign' $(2)/first.log $(2)/second.log
endef

.PHONY: eco-second eco-second-bad
eco-second: $(SECOND_DEF) $(SECOND_NETLIST) $(BASE_RESULTS)/6_final.v $(BASE_VIEWS)/agg_slice_ss.lib
	$(call second_change,$(SECOND_DEF),$(SECOND_DIR))
	@echo "eco-second: release 1.2's patch fits twice within reach of the register map"

# The same with the register map's own groups, the last site of the
# engine's spares.tcl, renamed out of the spares. It must fail.
SECOND_BAD_GROUPS ?= 31 32 33 34 35 36

eco-second-bad: $(SECOND_DEF) $(SECOND_NETLIST) $(BASE_RESULTS)/6_final.v $(BASE_VIEWS)/agg_slice_ss.lib
	@mkdir -p $(SECOND_DIR)/bad
	sed -E 's/\bspare_g($(subst $() ,|,$(strip $(SECOND_BAD_GROUPS))))_/removed_g\1_/g' $(SECOND_DEF) > $(SECOND_DIR)/bad/engine.def
	@test "$$(grep -c '^ *- removed_g' $(SECOND_DIR)/bad/engine.def)" -ge $$((11 * $(words $(SECOND_BAD_GROUPS)))) \
	  || { echo "eco-second-bad: groups $(SECOND_BAD_GROUPS) are not all in $(SECOND_DEF)"; exit 1; }
	$(MAKE) --no-print-directory -s eco-second-run SECOND_RUN_DEF=$(SECOND_DIR)/bad/engine.def \
	  SECOND_RUN_DIR=$(SECOND_DIR)/bad > $(SECOND_DIR)/bad/run.log 2>&1 \
	  && { echo "eco-second-bad: the patch fitted twice without groups $(SECOND_BAD_GROUPS)"; exit 1; } || true
	grep -h 'eco_assign: FAIL' $(SECOND_DIR)/bad/run.log
	@echo "eco-second-bad: the check failed without groups $(SECOND_BAD_GROUPS)"

.PHONY: eco-second-run
eco-second-run:
	$(call second_change,$(SECOND_RUN_DEF),$(SECOND_RUN_DIR))

# ----------------------------------------------------------------------------
# Flat timing of both levels
# ----------------------------------------------------------------------------
# Each corner and mode is timed in a session of its own, from the routed
# netlists and extracted parasitics of the slice and the engine. They are
# not rebuilt here: the script fails on any that is missing.
STA            ?= sta
FLAT_DIR       ?= build/flat$(LEVEL_SUFFIX)
FLAT_RUNS       = SS_func SS_shift FF_func FF_shift
FLAT_EXTRA_SDC ?=

FLAT_SLICE_NETLIST  ?= $(SLICE_ROUTED_VIEWS)/agg_slice.v
FLAT_SLICE_SPEF_SS  ?= $(SLICE_ROUTED_VIEWS)/agg_slice_ss.spef
FLAT_SLICE_SPEF_FF  ?= $(SLICE_ROUTED_VIEWS)/agg_slice_ff.spef
FLAT_ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_final.v
FLAT_ENGINE_SPEF_SS ?= $(ENGINE_RESULTS)/6_final.spef
FLAT_ENGINE_SPEF_FF ?= $(ENGINE_RESULTS)/6_final.spef

# Cell views of both thresholds at one corner, the macro's typical view last
FLAT_CELL_LIBS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                 SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
flat_libs = $(foreach vt,RVT LVT,$(foreach name,$(FLAT_CELL_LIBS),\
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1),$(name)))) \
            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
flat_corner = $(word 1,$(subst _, ,$*))
flat_mode   = $(word 2,$(subst _, ,$*))

$(FLAT_DIR)/table_%.txt: FORCE
	@mkdir -p $(FLAT_DIR)
	FLAT_CORNER=$(flat_corner) FLAT_MODE=$(flat_mode) FLAT_LIBS="$(strip $(call flat_libs,$(flat_corner)))" \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(flat_corner)) \
	  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF_$(flat_corner)) \
	  FLAT_REPORT=$(FLAT_DIR)/report_$*.txt FLAT_TABLE=$@ FLAT_EXTRA_SDC="$(FLAT_EXTRA_SDC)" \
	  $(STA) -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$*.log 2>&1 \
	  || { grep -E '^Error' $(FLAT_DIR)/flat_$*.log | tail -n 5; echo "flat: $* did not run"; exit 1; }
	test -s $@

FLAT_TABLES = $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/table_$(run).txt)

$(FLAT_DIR)/summary.txt: $(FLAT_TABLES)
	cat $^ > $@

# Fails when any boundary path of a slice misses or is not timed, or when
# any register is untimed or any endpoint unconstrained, after writing the
# hand-off report and the port arrival table
.PHONY: flat port-arrivals
flat: $(FLAT_DIR)/summary.txt
	@cat $<
	$(PYTHON) scripts/flat_reports.py --handoff $(FLAT_DIR)/handoff.txt \
	  --arrivals $(FLAT_DIR)/port_arrivals.txt $(FLAT_TABLES)

port-arrivals: $(FLAT_DIR)/summary.txt
	$(PYTHON) scripts/flat_reports.py --arrivals $(FLAT_DIR)/port_arrivals.txt $(FLAT_TABLES)

# ----------------------------------------------------------------------------
# Hold cells by path class, and the flow's hold timing against sign-off's
# ----------------------------------------------------------------------------
# Both read a sign-off run's layout and parasitics in build/signoff/LEVEL,
# and the flow's input netlist and global route database of the same build.
HOLD_DIR     ?= build/hold$(LEVEL_SUFFIX)
HOLD_SIGNOFF ?= build/signoff
HOLD_LEVELS   = $(SLICE) $(ENGINE)
hold_flow     = $(if $(filter $(SLICE),$(1)),$(SLICE_RESULTS),$(ENGINE_RESULTS))
hold_view_lib = $(if $(filter $(ENGINE),$(1)),$(SLICE_ROUTED_VIEWS)/agg_slice_$(2).lib)
# Kind and constraints of a level, which the derivative shares with the product
level_kind    = $(if $(filter $(SLICE),$(1)),agg_slice,agg_engine)
level_sdc     = constraints/$(call level_kind,$(1))_$(2).sdc
hold_level    = $(word 1,$(subst /, ,$*))
hold_run      = $(word 2,$(subst /, ,$*))
hold_word     = $(word $(1),$(subst _, ,$(hold_run)))

# One timing session of the class table: CORNER_MODE_DELAY
$(HOLD_DIR)/%.tsv: FORCE
	@mkdir -p $(dir $@)
	HC_DB=$(HOLD_SIGNOFF)/$(hold_level)/layout/final.odb \
	  HC_LIBS="$(strip $(call flat_libs,$(call hold_word,1)) $(call hold_view_lib,$(hold_level),$(shell echo $(call hold_word,1) | tr A-Z a-z)))" \
	  HC_SPEF=$(HOLD_SIGNOFF)/$(hold_level)/parasitics/$(call hold_word,1).spef \
	  HC_SDC=$(call level_sdc,$(hold_level),$(call hold_word,2)) HC_NETLIST=$(call hold_flow,$(hold_level))/1_2_yosys.v \
	  HC_DELAY=$(call hold_word,3) HC_OUT=$@.new $(OPENROAD) -no_init -exit scripts/hold_classes.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 5 $(basename $@).log; echo "hold-classes: $* did not run"; exit 1; }
	mv $@.new $@

$(HOLD_DIR)/%/classes.rst: $(HOLD_DIR)/%/SS_func_max.tsv $(HOLD_DIR)/%/FF_func_min.tsv $(HOLD_DIR)/%/FF_shift_min.tsv
	$(PYTHON) scripts/hold_classes.py --level $(call level_kind,$*) --setup $(word 1,$^) --hold $(word 2,$^) --hold-shift $(word 3,$^) \
	  --netlist $(call hold_flow,$*)/1_2_yosys.v --power $(HOLD_SIGNOFF)/$*/power/instances.tsv \
	  --csv $(HOLD_DIR)/$*/classes.csv --cells $(HOLD_DIR)/$*/cells.csv > $@.new
	mv $@.new $@

.SECONDARY: $(foreach level,$(HOLD_LEVELS),$(addprefix $(HOLD_DIR)/$(level)/,SS_func_max.tsv FF_func_min.tsv FF_shift_min.tsv))

.PHONY: hold-classes
hold-classes: $(foreach level,$(HOLD_LEVELS),$(HOLD_DIR)/$(level)/classes.rst)
	@for level in $(HOLD_LEVELS); do echo "== $$level"; cat $(HOLD_DIR)/$$level/classes.rst; done

# One view of the correlation: VIEW_MODE, the flow's views on its own
# estimates with both corners loaded, sign-off's on its extracted FF
# parasitics alone
hold_mode       = $(lastword $(subst _, ,$(hold_run)))
hold_view       = $(patsubst %_$(hold_mode),%,$(hold_run))
hold_parasitics = $(if $(filter placement,$(1)),placement,$(if $(filter global_route,$(1)),global_routing,$(HOLD_SIGNOFF)/$(hold_level)/parasitics/FF.spef))

$(HOLD_DIR)/%.txt: FORCE
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) HOLD_DB=$(if $(filter signoff,$(hold_view)),$(HOLD_SIGNOFF)/$(hold_level)/layout/final.odb,$(call hold_flow,$(hold_level))/5_1_grt.odb) \
	  HOLD_SLOW_LIBS="$(if $(filter signoff,$(hold_view)),,$(strip $(call flat_libs,SS) $(call hold_view_lib,$(hold_level),ss)))" \
	  HOLD_FAST_LIBS="$(strip $(call flat_libs,FF) $(call hold_view_lib,$(hold_level),ff))" \
	  HOLD_SDC=$(call level_sdc,$(hold_level),$(hold_mode)) HOLD_PARASITICS=$(call hold_parasitics,$(hold_view)) \
	  HOLD_OUT=$@.new $(if $(filter signoff,$(hold_view)),$(OPENROAD),$(FLOW_DB_READER)) -no_init -no_splash -threads 1 \
	  -exit scripts/hold_correlation.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 5 $(basename $@).log; echo "hold-correlation: $* did not run"; exit 1; }
	mv $@.new $@

HOLD_VIEWS = $(foreach view,placement global_route signoff,$(foreach mode,func shift,$(view)_$(mode)))

.PHONY: hold-correlation
hold-correlation: $(foreach level,$(HOLD_LEVELS),$(foreach view,$(HOLD_VIEWS),$(HOLD_DIR)/$(level)/$(view).txt))
	$(foreach level,$(HOLD_LEVELS),$(PYTHON) scripts/hold_correlation.py $(call level_kind,$(level)) $(HOLD_DIR)/$(level) --window 15 &&) true

# Setup paths of each level at SS by class: every endpoint's worst path,
# and the worst through the register files' read data, on the flow's placed
# database (SETUP_VIEW = placement, ideal clocks) or on sign-off's layout and
# parasitics (SETUP_VIEW = signoff). The table counts each class among the
# 100 worst.
SETUP_DIR  ?= build/setup$(LEVEL_SUFFIX)
SETUP_VIEW ?= placement
setup_db    = $(if $(filter signoff,$(SETUP_VIEW)),$(HOLD_SIGNOFF)/$(1)/layout/final.odb,$(call hold_flow,$(1))/3_place.odb)
setup_reader = $(if $(filter signoff,$(SETUP_VIEW)),$(OPENROAD),$(FLOW_DB_READER))

$(SETUP_DIR)/$(SETUP_VIEW)/%.tsv: FORCE
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) SP_DB=$(call setup_db,$*) \
	  SP_LIBS="$(strip $(call flat_libs,SS) $(call hold_view_lib,$*,ss))" SP_SDC=$(call level_sdc,$*,func) \
	  SP_PARASITICS=$(if $(filter signoff,$(SETUP_VIEW)),$(HOLD_SIGNOFF)/$*/parasitics/SS.spef,placement) \
	  SP_THROUGH='$(if $(filter $(SLICE),$*),*/rdata_out*)' SP_OUT=$@ $(setup_reader) -no_init -no_splash -threads 1 -exit scripts/setup_paths.tcl \
	  > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; echo "setup-classes: $* did not run"; exit 1; }

.PHONY: setup-classes
setup-classes: $(foreach level,$(HOLD_LEVELS),$(SETUP_DIR)/$(SETUP_VIEW)/$(level).tsv)
	$(foreach level,$(HOLD_LEVELS),$(PYTHON) scripts/setup_classes.py --level $(call level_kind,$(level)) \
	  --run "$(SETUP_VIEW)=$(SETUP_DIR)/$(SETUP_VIEW)/$(level).tsv" &&) true

# The engine's worst setup paths at SS, one an endpoint, on sign-off's
# layout and parasitics, must pass no hold cell. With WSP_COUNT raised far
# enough, paths through hold cells come in and the check must fail.
WSP_COUNT ?= 100

.PHONY: worst-setup-paths
worst-setup-paths:
	@mkdir -p $(HOLD_DIR)
	@WSP_DB=$(HOLD_SIGNOFF)/$(ENGINE)/layout/final.odb \
	  WSP_LIBS="$(strip $(call flat_libs,SS) $(SLICE_ROUTED_VIEWS)/agg_slice_ss.lib)" \
	  WSP_SPEF=$(HOLD_SIGNOFF)/$(ENGINE)/parasitics/SS.spef WSP_SDC=constraints/agg_engine_func.sdc \
	  WSP_CLOCK=core_clk WSP_COUNT=$(WSP_COUNT) WSP_CELLS='hold*' \
	  $(OPENROAD) -no_init -exit scripts/worst_setup_paths.tcl > $(HOLD_DIR)/worst_setup_paths.log 2>&1; \
	status=$$?; grep '^worst_setup_paths: *[0-9.-]* ps' $(HOLD_DIR)/worst_setup_paths.log | head -n 5; \
	grep -E '^worst_setup_paths: ([0-9]+ paths|FAIL|PASS)' $(HOLD_DIR)/worst_setup_paths.log; exit $$status

# Each ingress port's branches on sign-off's layout and parasitics: hold
# slack at FF, setup slack at SS, and the hold cells on each path with their
# delay at both corners
INGRESS_PORTS = in_valid in_last in_slot* in_parity in_rank* in_group* in_data*
ingress_corner = $(if $(filter FF,$(1)),min,max)

$(HOLD_DIR)/ingress_%.tsv: FORCE
	@mkdir -p $(HOLD_DIR)
	IB_DB=$(HOLD_SIGNOFF)/$(ENGINE)/layout/final.odb \
	  IB_LIBS="$(strip $(call flat_libs,$*) $(SLICE_ROUTED_VIEWS)/agg_slice_$(shell echo $* | tr A-Z a-z).lib)" \
	  IB_SPEF=$(HOLD_SIGNOFF)/$(ENGINE)/parasitics/$*.spef IB_SDC=constraints/agg_engine_func.sdc \
	  IB_DELAY=$(call ingress_corner,$*) IB_PORTS='$(INGRESS_PORTS)' IB_CELLS='hold*' IB_OUT=$@.new \
	  $(OPENROAD) -no_init -exit scripts/ingress_branches.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 5 $(basename $@).log; echo "ingress-branches: $* did not run"; exit 1; }
	mv $@.new $@

.PHONY: ingress-branches
ingress-branches: $(HOLD_DIR)/ingress_FF.tsv $(HOLD_DIR)/ingress_SS.tsv
	$(PYTHON) scripts/ingress_branches.py --hold $(word 1,$^) --setup $(word 2,$^) > $(HOLD_DIR)/ingress_branches.rst
	@cat $(HOLD_DIR)/ingress_branches.rst

# Clock arrivals of the engine's port and pipeline registers at FF on
# sign-off's layout and parasitics, from the mean of its registers
ARRIVAL_GROUPS = "T0 in_data" "u_ingress.g_slice*.data*/CLK" "T0 sideband, in_valid" "u_ingress.flit_*/CLK" \
                 "T1 data" "u_dispatch.g_slice*.read_data*/CLK" "T2 data" "u_dispatch.g_slice*.decision_data*/CLK" \
                 "T3 data" "u_dispatch.g_slice*.request_data*/CLK" "T11 collector" "u_collector.g_slice*.data*/CLK"

.PHONY: register-arrivals
register-arrivals:
	@mkdir -p $(HOLD_DIR)
	@RA_DB=$(HOLD_SIGNOFF)/$(ENGINE)/layout/final.odb \
	  RA_LIBS="$(strip $(call flat_libs,FF) $(SLICE_ROUTED_VIEWS)/agg_slice_ff.lib)" \
	  RA_SPEF=$(HOLD_SIGNOFF)/$(ENGINE)/parasitics/FF.spef RA_SDC=constraints/agg_engine_func.sdc \
	  RA_CLOCK=core_clk RA_GROUPS='$(ARRIVAL_GROUPS)' \
	  $(OPENROAD) -no_init -exit scripts/register_arrivals.tcl > $(HOLD_DIR)/register_arrivals.log 2>&1; \
	status=$$?; grep '^register_arrivals' $(HOLD_DIR)/register_arrivals.log; exit $$status

# The SS shift run again with every clock gate stopped, beside the other
# three runs of $(FLAT_DIR) as they stand. The run must fail, and so must the
# hand-off report, also when the run's verdict is turned to PASS by hand.
FLAT_BAD_DIR   = $(FLAT_DIR)/bad
FLAT_BAD_OTHER = $(FLAT_DIR)/table_SS_func.txt $(FLAT_DIR)/table_FF_func.txt $(FLAT_DIR)/table_FF_shift.txt

.PHONY: flat-bad
flat-bad:
	@for table in $(FLAT_BAD_OTHER); do \
	  test -s $$table || { echo "flat-bad: $$table is missing, make flat first"; exit 1; }; \
	done
	$(MAKE) --no-print-directory FLAT_DIR=$(FLAT_BAD_DIR) FLAT_EXTRA_SDC=tests/cases/clock_gates_stopped.sdc \
	  $(FLAT_BAD_DIR)/table_SS_shift.txt
	@grep '^boundary SS shift:' $(FLAT_BAD_DIR)/table_SS_shift.txt | cut -c 1-160
	@grep -Eq '^boundary SS shift: FAIL, [1-9][0-9]* boundary registers untimed, [1-9][0-9]* registers untimed, [1-9][0-9]* unconstrained' \
	  $(FLAT_BAD_DIR)/table_SS_shift.txt || { echo "flat-bad: the run did not fail on untimed registers"; exit 1; }
	@mkdir -p $(FLAT_BAD_DIR)/edited
	@sed 's/^boundary SS shift: FAIL,/boundary SS shift: PASS,/' $(FLAT_BAD_DIR)/table_SS_shift.txt \
	  > $(FLAT_BAD_DIR)/edited/table_SS_shift.txt
	@for table in $(FLAT_BAD_DIR)/table_SS_shift.txt $(FLAT_BAD_DIR)/edited/table_SS_shift.txt; do \
	  $(PYTHON) scripts/flat_reports.py --handoff $$(dirname $$table)/handoff.txt $$table $(FLAT_BAD_OTHER) \
	    > $$(dirname $$table)/reports.log 2>&1 && { echo "flat-bad: the hand-off report passed $$table"; exit 1; }; \
	  grep -q '^flat_reports: FAIL SS shift: [0-9]* registers untimed' $$(dirname $$table)/reports.log \
	    || { echo "flat-bad: the hand-off report did not fail on $$table's untimed registers"; exit 1; }; \
	done
	@echo "flat-bad: the run and the hand-off report failed as expected"

# ----------------------------------------------------------------------------
# Final layout checks
# ----------------------------------------------------------------------------
# The floorplan and scan targets on the routed layouts of both levels, the
# engine's bump sources in its sign-off configuration against its layout,
# and the spare groups of both levels.
.PHONY: final-checks bump-sources
final-checks: $(SLICE_RESULTS)/6_final.def $(ENGINE_RESULTS)/6_final.def
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --design $(SLICE) --def $(SLICE_RESULTS)/6_final.def \
	  $(addprefix --config ,$(SLICE_CONFIGS)) --limits signoff/$(SLICE).limits.toml $(addprefix --lef ,$(SLICE_LEFS)) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --design $(ENGINE) --def $(ENGINE_RESULTS)/6_final.def \
	  $(addprefix --config ,$(ENGINE_CONFIGS)) --limits signoff/$(ENGINE).limits.toml $(addprefix --lef ,$(ENGINE_LEFS)) \
	  --block-def agg_slice=$(SLICE_RESULTS)/6_final.def || status=1; \
	$(PYTHON) scripts/bump_sources.py --def $(ENGINE_RESULTS)/6_final.def --config signoff/$(ENGINE).toml --check || status=1; \
	$(PYTHON) scripts/check_spares.py --def $(SLICE_RESULTS)/6_final.def $(addprefix --config ,$(SLICE_CONFIGS)) \
	  $(addprefix --lef ,$(SLICE_LEFS)) || status=1; \
	$(PYTHON) scripts/check_spares.py --def $(ENGINE_RESULTS)/6_final.def $(addprefix --config ,$(ENGINE_CONFIGS)) \
	  $(addprefix --lef ,$(ENGINE_LEFS)) || status=1; \
	exit $$status

# The routed slice with its fourth spare group taken out. The spare check
# must fail on it.
SPARES_BAD_DIR = build/spares_bad

.PHONY: spares-check-bad
spares-check-bad: $(SLICE_RESULTS)/6_final.def
	@mkdir -p $(SPARES_BAD_DIR)
	BAD_LEFS="$(SLICE_LEFS)" BAD_DEF=$< BAD_GROUP=3 BAD_OUT=$(SPARES_BAD_DIR)/agg_slice.def \
	  $(OPENROAD) -no_init -exit tests/cases/remove_spare_group.tcl > $(SPARES_BAD_DIR)/remove.log 2>&1 \
	  || { tail -n 5 $(SPARES_BAD_DIR)/remove.log; exit 1; }
	grep '^remove_spare_group:' $(SPARES_BAD_DIR)/remove.log
	! $(PYTHON) scripts/check_spares.py --def $(SPARES_BAD_DIR)/agg_slice.def --config flow/agg_slice/config.mk \
	  $(addprefix --lef ,$(SLICE_LEFS)) > $(SPARES_BAD_DIR)/check.log
	grep -E '^(FAIL|FAILED)' $(SPARES_BAD_DIR)/check.log
	@echo "spares-check-bad: the spare check failed without group 3"

# The placed engine with the high tie of revision bit 3 taken out, and with
# it moved 10 um away. The spare check must fail on each.
TIES_BAD_TIE = u_registers.u_revision.g_bit\[3\].u_tie_high

.PHONY: ties-check-bad
ties-check-bad: $(ENGINE_RESULTS)/3_place.def
	@mkdir -p $(SPARES_BAD_DIR)
	grep -v -F -- '- $(TIES_BAD_TIE) ' $< > $(SPARES_BAD_DIR)/no_tie.def
	TIE='$(TIES_BAD_TIE)' awk '$$2 == ENVIRON["TIE"] { $$7 += 10000 } { print }' $< > $(SPARES_BAD_DIR)/far_tie.def
	! cmp -s $< $(SPARES_BAD_DIR)/no_tie.def
	! cmp -s $< $(SPARES_BAD_DIR)/far_tie.def
	! $(PYTHON) scripts/check_spares.py --def $(SPARES_BAD_DIR)/no_tie.def --config flow/agg_engine/config.mk \
	  $(addprefix --lef ,$(ENGINE_LEFS)) > $(SPARES_BAD_DIR)/no_tie.log
	grep '^FAIL  revision ties' $(SPARES_BAD_DIR)/no_tie.log
	! $(PYTHON) scripts/check_spares.py --def $(SPARES_BAD_DIR)/far_tie.def --config flow/agg_engine/config.mk \
	  $(addprefix --lef ,$(ENGINE_LEFS)) > $(SPARES_BAD_DIR)/far_tie.log
	grep '^FAIL  tie distance' $(SPARES_BAD_DIR)/far_tie.log
	@echo "ties-check-bad: the spare check failed on a lost tie and on a far tie"

# Rewrites the sources from the routed engine after a change of the bumps
bump-sources: $(ENGINE_RESULTS)/6_final.def
	$(PYTHON) scripts/bump_sources.py --def $< --config signoff/$(ENGINE).toml

# ----------------------------------------------------------------------------
# Hand-off views of the derivative
# ----------------------------------------------------------------------------
# The derivative's views are its levels' own with the cells agg_slice and
# agg_engine renamed to the level names, so that both products can sit in
# one library. The product's views are handed off as they are built.
HANDOFF_DIR = build/handoff

ifeq ($(LEVEL_SUFFIX),)
HANDOFF_SLICE_VIEWS  = $(SLICE_ROUTED_VIEWS)
HANDOFF_ENGINE_VIEWS = $(ENGINE_VIEWS)
else
HANDOFF_SLICE_VIEWS  = $(HANDOFF_DIR)/$(SLICE)
HANDOFF_ENGINE_VIEWS = $(HANDOFF_DIR)/$(ENGINE)
HANDOFF_RENAMES      = --rename agg_slice=$(SLICE) --rename agg_engine=$(ENGINE)

$(HANDOFF_SLICE_VIEWS)/$(SLICE).gds: $(SLICE_ROUTED_VIEWS)/agg_slice.lef scripts/rename_views.py
	$(PYTHON) scripts/rename_views.py --source $(SLICE_ROUTED_VIEWS) --stem agg_slice --target $(@D) \
	  --name $(SLICE) $(HANDOFF_RENAMES)

$(HANDOFF_ENGINE_VIEWS)/$(ENGINE).gds: $(ENGINE_VIEWS)/agg_engine.lef scripts/rename_views.py
	$(PYTHON) scripts/rename_views.py --source $(ENGINE_VIEWS) --stem agg_engine --target $(@D) \
	  --name $(ENGINE) $(HANDOFF_RENAMES)
endif

.PHONY: handoff
handoff: $(HANDOFF_SLICE_VIEWS)/$(SLICE).gds $(HANDOFF_ENGINE_VIEWS)/$(ENGINE).gds

# ----------------------------------------------------------------------------
# Hand-off views check
# ----------------------------------------------------------------------------
# Each level's hand-off views are copied out of the checkout and timed in
# OpenROAD with the kit's files alone, in a session for each mode. They are
# not rebuilt here: the check fails on any that is missing.
VIEWS_CHECK_DIR = build/views_check

.PHONY: views-check views-check-bad
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) scripts/check_views.sh $(SLICE) $(HANDOFF_SLICE_VIEWS) \
	  > $(VIEWS_CHECK_DIR)/$(SLICE).log 2>&1 || status=1; \
	OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) scripts/check_views.sh $(ENGINE) $(HANDOFF_ENGINE_VIEWS) \
	  $(SLICE)=$(HANDOFF_SLICE_VIEWS) > $(VIEWS_CHECK_DIR)/$(ENGINE).log 2>&1 || status=1; \
	grep -h '^views:' $(VIEWS_CHECK_DIR)/$(SLICE).log $(VIEWS_CHECK_DIR)/$(ENGINE).log; \
	exit $$status

# The slice's views with every clock gate stopped in shift. The check must
# fail in that mode on unconstrained endpoints and pass in functional mode.
VIEWS_BAD_DIR = $(VIEWS_CHECK_DIR)/bad_views

views-check-bad:
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	cp $(addprefix $(SLICE_ROUTED_VIEWS)/agg_slice,.lef .v _func.sdc _shift.sdc _ss.lib _tt.lib _ff.lib \
	  _ss.spef _tt.spef _ff.spef) $(VIEWS_BAD_DIR)/
	{ echo; cat tests/cases/clock_gates_stopped.sdc; } >> $(VIEWS_BAD_DIR)/agg_slice_shift.sdc
	@OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) scripts/check_views.sh agg_slice $(VIEWS_BAD_DIR) \
	  > $(VIEWS_CHECK_DIR)/bad_views.log 2>&1 && status=0 || status=1; \
	grep -h '^views: agg_slice shift FAIL' $(VIEWS_CHECK_DIR)/bad_views.log | cut -c 1-160; \
	if [ $$status -eq 0 ]; then echo "views-check-bad: the check passed with the clock gates stopped"; exit 1; fi; \
	grep -Eq '^views: agg_slice shift FAIL .*unconstrained endpoints' $(VIEWS_CHECK_DIR)/bad_views.log \
	  || { echo "views-check-bad: the check did not fail on unconstrained endpoints"; exit 1; }; \
	grep -Eq '^views: agg_slice +func +result +PASS$$' $(VIEWS_CHECK_DIR)/bad_views.log \
	  || { echo "views-check-bad: functional mode failed as well"; exit 1; }; \
	echo "views-check-bad: the check failed as expected"

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Builds both levels of each product to GDS and their views, then runs the
# sign-off command at its release bars, under which nothing may stand open,
# on the slice and on the engine, and the project's own checks. Every step
# runs, and the target fails if any of them fails. The second change of
# release 1.2 concerns the 32-slot product alone.
PRODUCT_SLOTS = 32 48
LEVEL_STEPS   = signoff-slice signoff-engine worst-setup-paths final-checks \
                $(if $(LEVEL_SUFFIX),sim-range48-gates,eco-second release-21) dft-release flat views-check

.PHONY: views signoff signoff-levels signoff-slice signoff-engine final-checks release-21 dft-release
views: slice-views engine-views handoff

signoff:
	@failed=""; \
	for slots in $(PRODUCT_SLOTS); do \
	  $(MAKE) --no-print-directory SLOTS=$$slots signoff-levels || failed="$$failed $$slots"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed at$$failed slots"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-levels: views
	@failed=""; \
	for step in $(LEVEL_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: $(SLICE) and $(ENGINE) failed in$$failed"; exit 1; fi; \
	echo "signoff: every step of $(SLICE) and $(ENGINE) passed"

# Scan shift and the four-state reset check on the released netlists
dft-release: $(ENGINE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory dft DFT_ENGINE_BASE=$(ENGINE_RESULTS)

signoff-slice: slice-views
	signoff run signoff/$(SLICE).toml --release -j $(NUM_CORES) --out build/signoff/$(SLICE)

signoff-engine: engine-views
	signoff run signoff/$(ENGINE).toml --release -j $(NUM_CORES) --out build/signoff/$(ENGINE)

# ----------------------------------------------------------------------------
# Release 2.1 of the 32-slot product
# ----------------------------------------------------------------------------
# Every RTL change of the 48-slot derivative is switched by NUM_SLOTS, so the
# product's synthesized netlists and routed DEFs must equal those of release
# 2.1 (run R30) byte for byte.
RELEASE_21 = f929bff790d433a8f3b6717cc3491c03aaff318a21ec0895579f885a146b073e=build/flow/agg_slice/synth/agg_slice.v \
             e11e70dde4fca61f93284bd570fc77261eb4c33372d4f9022435d6c25e6798c4=build/flow_engine/agg_engine/synth/agg_engine.v \
             e7753d1905ec38f43832b08c998bcab8af04f8d4891860e8ca9232d044247711=build/flow/agg_slice/results/asap7/agg_slice/base/6_final.def \
             c68293d486225b1cff5ce1ba382164e27e1bd090972e8c97552e949fd63f404c=build/flow_engine/agg_engine/results/asap7/agg_engine/base/6_final.def

release-21:
	@status=0; \
	for entry in $(RELEASE_21); do \
	  echo "$${entry%%=*}  $${entry#*=}" | sha256sum --check --quiet > /dev/null 2>&1 \
	    && echo "release-21: $${entry#*=} equals release 2.1's" \
	    || { echo "release-21: FAIL, $${entry#*=} differs from release 2.1's or is missing"; status=1; }; \
	done; \
	exit $$status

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
	  verilator --lint-only -Wno-fatal -Wno-SPECIFYIGN --top-module agg_engine -DAGG_NUM_SLOTS=$$slots rtl/agg_pkg.sv $(ENGINE_RTL) \
	    tb/models/fakeregfile_128x64.sv $(KIT_CELL_MODELS) > build/elab/lint_$$slots.log 2>&1 \
	    || { grep '%Error' build/elab/lint_$$slots.log | head; echo "sizes: $$slots slots FAIL"; exit 1; }; \
	  echo "sizes: agg_engine elaborates at $$slots slots"; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: test function early
# The 48-slot derivative runs its function checks and the early sign-off at
# both levels, and its slice through placement with the floorplan and spare
# checks.
.PHONY: test-derivative
test: function sim-ring-series sim-ring-four sim-ring-four-refused sim-length-late slice-place slice-placed-check slice-check equiv-slice equiv-engine early engine-place engine-check dft sizes test-derivative

test-derivative:
	$(MAKE) --no-print-directory SLOTS=48 function slice-place slice-placed-check slice-check early sim-range48 sim-range48-bad

FUNCTION_CHECKS = lock,design,bench,coverage,mutants

function:
	signoff run signoff/$(SLICE).toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) --out build/signoff/ci_$(SLICE)_function
	signoff run signoff/$(ENGINE).toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) --out build/signoff/ci_$(ENGINE)_function

early: $(SLICE_RESULTS)/3_place.def $(ENGINE_WORK)/synth/agg_engine.v
	signoff run signoff/$(SLICE).toml --early $(SLICE_RESULTS)/3_place.def -j $(NUM_CORES) --out build/signoff/ci_$(SLICE)_early
	signoff run signoff/$(ENGINE).toml --early $(ENGINE_WORK)/synth/agg_engine.v -j $(NUM_CORES) --out build/signoff/ci_$(ENGINE)_early

# ----------------------------------------------------------------------------
# Simulation and models
# ----------------------------------------------------------------------------
.PHONY: sim model
sim: sim-slice sim-engine sim-ring-series sim-ring-four

model:
	model/run_models.sh build/model
