# ============================================================================
# agg_engine_common.toml : engine sign-off settings of both products
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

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

# Clock-domain crossings of the configuration ring
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "asserted asynchronously at the pin, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring.u_ring_reset_sync.stage1", "u_ring.u_ring_reset_sync.stage2"]
reason = "asserted asynchronously at the pin, released through the ring reset synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ring.u_crossing.request"]
gated_by = ["u_core_reset_stretch.reset_n"]
reason   = "four-phase request into the core; its synchronizer is cleared by the core's stretched reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_crossing.acknowledge", "u_ring.u_crossing.in_reset"]
reason = "four-phase acknowledge and the core's reset state into the ring side"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_crossing.held_write", "u_ring.u_crossing.held_address", "u_ring.u_crossing.held_wdata"]
reason = "held by the ring side while the request is high, copied by the core in the first cycle that it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_crossing.core_read_data"]
reason = "held by the core while the acknowledge is high, copied by the ring side in the first cycle that it sees the synchronized acknowledge"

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
