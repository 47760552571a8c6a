# Mapocho-AGG slice: limits from the specification, 900 MHz grade
kind = "block"
kit = "asap7"
cells = 12000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 2 mW a macro at full rate at 800 MHz, scaled to the 900 MHz grade
[power]
macro_mw.fakeregfile_128x64 = 2.25

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[goal]]
figure = "bench_latency_cycles"
max = 7

# Outline that 53% utilization of the placed design gives: 6,911 um2 at
# 800 MHz, with room for the 900 MHz grade's added area. The floorplan check
# of the project holds the 53%.
[[goal]]
figure = "die_area_um2"
min = 6650
max = 7300
