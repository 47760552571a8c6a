# ============================================================================
# eco.mk : metal-only ECO of the routed engine
# ============================================================================
# Read after engine.mk.

# ----------------------------------------------------------------------------
# Base, patch and work folder
# ----------------------------------------------------------------------------
# The routed engine of this release, fill included, and the slice views it
# was built with, as the base of a later metal-only change. The ECO runs as a
# flow variant of its own, so nothing of the engine's own build is written.
ECO_BASE_RESULTS     ?= $(ENGINE_RESULTS)
ECO_BASE_SLICE_VIEWS ?= $(SLICE_VIEWS)
ECO_PATCH            ?= build/eco/patch.tcl

ECO_WORK        ?= $(CURDIR)/build/eco_engine
ECO_VARIANT      = eco
ECO_RESULTS      = $(ECO_WORK)/results/asap7/agg_engine/$(ECO_VARIANT)
ECO_SLICE_VIEWS  = $(ECO_WORK)/slice_views
ECO_STAMPS       = $(ECO_WORK)/stamps
ECO_VIEWS       ?= build/views/agg_engine_eco
# Pinned like the engine's own, so the route is the same on every machine
ECO_CORES        = 8

ECO_ROUTE_FILES  = flow/agg_engine/eco_route.tcl flow/agg_engine/route_layers.tcl flow/common/route_repair.tcl
ECO_FINISH_FILES = flow/agg_engine/finishing.mk flow/agg_engine/supply_layers.tcl \
                   flow/agg_engine/report_final.tcl flow/common/report_final.tcl
ECO_VIEW_FILES   = flow/common/abstract.tcl flow/common/handoff_sdc.tcl \
                   constraints/agg_engine_common.sdc constraints/agg_engine_func.sdc constraints/agg_engine_shift.sdc

ECO_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ENGINE_CONFIG) PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
  NUM_CORES=$(ECO_CORES) OPENROAD_EXE=$(LAYPNR)

# $(call eco_stamp,WORDS,FILES)
# Rewritten only when the words or the content of the files change
define eco_stamp
@mkdir -p $(@D)
@{ echo $(1); cat $(2); } | sha256sum > $@.new
@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# $(call eco_step,LOG,COMMAND)
# One shell line, so that several can stand in a loop
eco_step = start=$$SECONDS; $(2) > $(ECO_WORK)/$(1).log 2>&1 \
  || { tail -n 30 $(ECO_WORK)/$(1).log; echo "eco: $(1) FAIL"; exit 1; }; \
  echo "eco: $(1) done in $$((SECONDS - start)) s";

$(ECO_STAMPS)/route: FORCE $(ECO_PATCH)
	$(if $(ECO_PATCH),,$(error ECO_PATCH names no patch file))
	$(call eco_stamp,$(abspath $(ECO_BASE_RESULTS) $(ECO_PATCH)),$(ECO_PATCH) $(ECO_ROUTE_FILES))

$(ECO_STAMPS)/finish: FORCE
	$(call eco_stamp,finish,$(ECO_FINISH_FILES))

$(ECO_STAMPS)/views: FORCE
	$(call eco_stamp,views,$(ECO_VIEW_FILES))

# ----------------------------------------------------------------------------
# Patch gates on the spare types
# ----------------------------------------------------------------------------
# $(call eco_map,PATCH_VERILOG,NETLIST,SPARE_CELLS)
eco_map = PLATFORM_DIR='$(PLATFORM_DIR)' $(GATESYN) tools/eco_map.tcl $(1) $(2) $(3)

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
$(ECO_SLICE_VIEWS)/agg_slice.lef: $(ECO_BASE_SLICE_VIEWS)/agg_slice.lef
	rm -rf $(ECO_SLICE_VIEWS)
	mkdir -p $(ECO_SLICE_VIEWS)
	cp $(addprefix $(ECO_BASE_SLICE_VIEWS)/agg_slice,.gds _ss.lib _tt.lib _ff.lib) $(ECO_SLICE_VIEWS)/
	cp $< $@

# ----------------------------------------------------------------------------
# Patch and route
# ----------------------------------------------------------------------------
# The router reads its own database of the base. The result is written as
# the routed, filled database of the variant, which the flow's finishing
# takes as its own.
$(ECO_RESULTS)/5_route.odb: $(ECO_BASE_RESULTS)/5_route.odb $(ECO_BASE_RESULTS)/5_route.sdc \
                            $(ECO_STAMPS)/route $(ECO_SLICE_VIEWS)/agg_slice.lef
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	@mkdir -p $(ECO_WORK)
	@$(call eco_step,route,$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/agg_engine/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_eco_route ECO_BASE_DB=$(abspath $(ECO_BASE_RESULTS))/5_route.odb \
	  ECO_BASE_SDC=$(abspath $(ECO_BASE_RESULTS))/5_route.sdc ECO_PATCH=$(abspath $(ECO_PATCH)))
	@grep -E 'FLW-09(60|72|74|75|78)' $(ECO_WORK)/route.log
	test -s $(ECO_RESULTS)/5_route.sdc
	test -s $(ECO_RESULTS)/5_route.def
	test -s $@

# ----------------------------------------------------------------------------
# Finishing, GDS and views
# ----------------------------------------------------------------------------
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(ECO_STAMPS)/finish
	rm -f $(ECO_RESULTS)/6_*
	@$(call eco_step,finish,$(ECO_FLOW) do-finish)
	test -s $(ECO_RESULTS)/6_final.def
	test -s $(ECO_RESULTS)/6_final.v
	test -s $@

# The slices' GDS is merged into the engine's
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	rm -f $(ECO_RESULTS)/6_1_merged.gds $@
	@$(call eco_step,gds,$(ECO_FLOW) do-gds)
	test -s $@

# Each corner's views in a session of its own, from the constraints without
# the port driver, then each mode's whole constraints in OpenROAD, as the
# engine's own views are written
$(ECO_VIEWS)/agg_engine.lef: $(ECO_RESULTS)/6_final.gds $(ECO_STAMPS)/views
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	@$(foreach corner,SS TT FF,$(call eco_step,views_$(corner),$(ECO_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEW_CORNER=$(corner) VIEWS_DIR=$(abspath $(ECO_VIEWS))))
	@$(foreach mode,func shift,$(call eco_step,handoff_$(mode),$(ECO_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl OPENROAD_EXE=$(OPENROAD) RUN_LOG_NAME_STEM=handoff_$(mode) \
	  VIEW_MODE=$(mode) VIEWS_DIR=$(abspath $(ECO_VIEWS))))
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/agg_engine.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/agg_engine.gds
	test -s $(ECO_VIEWS)/agg_engine_ff.lib
	test -s $(ECO_VIEWS)/agg_engine_func.sdc
	test -s $(ECO_VIEWS)/agg_engine_shift.sdc
	test -s $@

.PHONY: eco eco-route eco-finish eco-gds eco-views
eco-route: $(ECO_RESULTS)/5_route.odb
eco-finish: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO_RESULTS)/6_final.gds
eco-views: $(ECO_VIEWS)/agg_engine.lef
eco: eco-views

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb
