# ============================================================================
# agg_slice.toml : sign-off configuration of the slice
# ============================================================================
include = ["signoff/agg_slice.limits.toml", "signoff/agg_slice_common.toml"]
design  = "designs/agg_slice.json"

[files]
synth = "build/flow/agg_slice/synth/agg_slice.v"
def   = "build/flow/agg_slice/results/asap7/agg_slice/base/6_final.def"
gds   = "build/flow/agg_slice/results/asap7/agg_slice/base/6_final.gds"
