# ============================================================================
# agg_slice_common.toml : slice sign-off settings of both products
# ============================================================================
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

# Port budgets of the slice
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Second budget of the request inputs, from flat timing (run R07)
[[timing.port]]
name = "req_*"
modes = ["func", "shift"]
input_ns = [0.03, 0.35]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.05, 0.5]

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.05, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
