# Mapocho-AGG slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 12000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[goal]]
figure = "bench_latency_cycles"
max = 7

# Outline that 53% utilization of the placed design gives, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 6650
max = 6950
