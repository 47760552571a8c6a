# ============================================================================
# agg_slice48.toml : sign-off configuration of the 48-slot slice
# ============================================================================
include = ["signoff/agg_slice48.limits.toml", "signoff/agg_slice_common.toml"]
design  = "designs/agg_slice48.json"

[files]
synth = "build/flow/agg_slice48/synth/agg_slice.v"
def   = "build/flow/agg_slice48/results/asap7/agg_slice48/base/6_final.def"
gds   = "build/flow/agg_slice48/results/asap7/agg_slice48/base/6_final.gds"
