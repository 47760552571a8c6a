# ============================================================================
# agg_engine48.toml : sign-off configuration of the 48-slot engine top
# ============================================================================
include = ["signoff/agg_engine48.limits.toml", "signoff/agg_engine_common.toml"]
design  = "designs/agg_engine48.json"
patience = 3

[files]
synth = "build/flow_engine/agg_engine48/synth/agg_engine.v"
def   = "build/flow_engine/agg_engine48/results/asap7/agg_engine48/base/6_final.def"
gds   = "build/flow_engine/agg_engine48/results/asap7/agg_engine48/base/6_final.gds"

# Hand-off views of the routed slice
[[macro]]
name = "agg_slice"
lef  = "build/views/agg_slice48_routed/agg_slice.lef"
gds  = "build/views/agg_slice48_routed/agg_slice.gds"
lib  = { slow = "build/views/agg_slice48_routed/agg_slice_ss.lib", typical = "build/views/agg_slice48_routed/agg_slice_tt.lib", fast = "build/views/agg_slice48_routed/agg_slice_ff.lib" }

# Supply bumps: each bump's 16 um pad joins every M9 strap of its net under
# it along the pad's length, which four points 4 um apart on each strap stand
# for. The points follow the layout's bump pins.
[power]
# Begin of the bump sources, written by scripts/bump_sources.py
sources.VDD = []
sources.VSS = []
# End of the bump sources

# Heads at slots 48 to 63 against the state of the slots that they would
# alias, which the locked bench does not send
[[extra_bench]]
top      = "agg_range_tb"
files    = ["tb/agg_range_tb.sv"]
plusargs = ["+seed=1"]
