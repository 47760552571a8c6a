# Mapocho-AGG slice of the 48-slot derivative: limits from the specification, 900 MHz grade
kind = "block"
kit = "asap7"
cells = 13000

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

# Outline at the product's slice height of 54.0 um with twelve macros:
# about 9,490 um2 at 53% utilization of the placed design, or up to about
# 10,260 um2 if the macro pin channels need the product's width. The
# floorplan check of the project holds the utilization that is chosen.
[[goal]]
figure = "die_area_um2"
min = 9000
max = 10400
