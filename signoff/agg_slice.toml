# ============================================================================
# agg_slice.toml : sign-off configuration of the slice
# ============================================================================
include = "signoff/agg_slice.limits.toml"
design  = "designs/agg_slice.json"

[files]
synth = "build/flow/agg_slice/synth/agg_slice.v"
def   = "build/flow/agg_slice/results/asap7/agg_slice/base/6_final.def"
gds   = "build/flow/agg_slice/results/asap7/agg_slice/base/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/agg_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agg_slice_shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"
