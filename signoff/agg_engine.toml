# ============================================================================
# agg_engine.toml : sign-off configuration of the engine top
# ============================================================================
include = "signoff/agg_engine.limits.toml"
design  = "designs/agg_engine.json"
patience = 3

[files]
synth = "build/flow_engine/agg_engine/synth/agg_engine.v"
def   = "build/flow_engine/agg_engine/results/asap7/agg_engine/base/6_final.def"
gds   = "build/flow_engine/agg_engine/results/asap7/agg_engine/base/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "agg_slice"
lef  = "build/views/agg_slice/agg_slice.lef"
gds  = "build/views/agg_slice/agg_slice.gds"
lib  = { slow = "build/views/agg_slice/agg_slice_ss.lib", typical = "build/views/agg_slice/agg_slice_tt.lib", fast = "build/views/agg_slice/agg_slice_ff.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/agg_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agg_engine_shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"

# Port budgets of the engine in the mode that the specification leaves open
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
