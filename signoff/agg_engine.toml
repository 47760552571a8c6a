# ============================================================================
# agg_engine.toml : sign-off configuration of the engine top
# ============================================================================
include = ["signoff/agg_engine.limits.toml", "signoff/agg_engine_common.toml"]
design  = "designs/agg_engine.json"
patience = 3

[files]
synth = "build/flow_engine/agg_engine/synth/agg_engine.v"
def   = "build/flow_engine/agg_engine/results/asap7/agg_engine/base/6_final.def"
gds   = "build/flow_engine/agg_engine/results/asap7/agg_engine/base/6_final.gds"

# Hand-off views of the routed slice
[[macro]]
name = "agg_slice"
lef  = "build/views/agg_slice_routed/agg_slice.lef"
gds  = "build/views/agg_slice_routed/agg_slice.gds"
lib  = { slow = "build/views/agg_slice_routed/agg_slice_ss.lib", typical = "build/views/agg_slice_routed/agg_slice_tt.lib", fast = "build/views/agg_slice_routed/agg_slice_ff.lib" }

# Supply bumps: each bump's 16 um pad joins every M9 strap of its net under
# it along the pad's length, which four points 4 um apart on each strap stand
# for. The points follow the layout's bump pins.
[power]
# Begin of the bump sources, written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 18.160, 6.910], ["M9", 23.760, 6.910], ["M9", 29.324, 6.910], ["M9", 74.624, 6.910],
  ["M9", 79.760, 6.910], ["M9", 85.360, 6.910], ["M9", 90.124, 6.910], ["M9", 135.760, 6.910],
  ["M9", 141.360, 6.910], ["M9", 146.960, 6.910], ["M9", 18.160, 10.910], ["M9", 23.760, 10.910],
  ["M9", 29.324, 10.910], ["M9", 74.624, 10.910], ["M9", 79.760, 10.910], ["M9", 85.360, 10.910],
  ["M9", 90.124, 10.910], ["M9", 135.760, 10.910], ["M9", 141.360, 10.910], ["M9", 146.960, 10.910],
  ["M9", 18.160, 14.910], ["M9", 23.760, 14.910], ["M9", 29.324, 14.910], ["M9", 74.624, 14.910],
  ["M9", 79.760, 14.910], ["M9", 85.360, 14.910], ["M9", 90.124, 14.910], ["M9", 135.760, 14.910],
  ["M9", 141.360, 14.910], ["M9", 146.960, 14.910], ["M9", 18.160, 18.910], ["M9", 23.760, 18.910],
  ["M9", 29.324, 18.910], ["M9", 74.624, 18.910], ["M9", 79.760, 18.910], ["M9", 85.360, 18.910],
  ["M9", 90.124, 18.910], ["M9", 135.760, 18.910], ["M9", 141.360, 18.910], ["M9", 146.960, 18.910],
  ["M9", 46.160, 35.760], ["M9", 51.760, 35.760], ["M9", 57.360, 35.760], ["M9", 107.760, 35.760],
  ["M9", 113.360, 35.760], ["M9", 118.960, 35.760], ["M9", 46.160, 39.760], ["M9", 51.760, 39.760],
  ["M9", 57.360, 39.760], ["M9", 107.760, 39.760], ["M9", 113.360, 39.760], ["M9", 118.960, 39.760],
  ["M9", 46.160, 43.760], ["M9", 51.760, 43.760], ["M9", 57.360, 43.760], ["M9", 107.760, 43.760],
  ["M9", 113.360, 43.760], ["M9", 118.960, 43.760], ["M9", 46.160, 47.760], ["M9", 51.760, 47.760],
  ["M9", 57.360, 47.760], ["M9", 107.760, 47.760], ["M9", 113.360, 47.760], ["M9", 118.960, 47.760],
  ["M9", 18.160, 65.760], ["M9", 23.760, 65.760], ["M9", 29.324, 65.760], ["M9", 74.624, 65.760],
  ["M9", 79.760, 65.760], ["M9", 85.360, 65.760], ["M9", 90.124, 65.760], ["M9", 135.760, 65.760],
  ["M9", 141.360, 65.760], ["M9", 146.960, 65.760], ["M9", 18.160, 69.760], ["M9", 23.760, 69.760],
  ["M9", 29.324, 69.760], ["M9", 74.624, 69.760], ["M9", 79.760, 69.760], ["M9", 85.360, 69.760],
  ["M9", 90.124, 69.760], ["M9", 135.760, 69.760], ["M9", 141.360, 69.760], ["M9", 146.960, 69.760],
  ["M9", 18.160, 73.760], ["M9", 23.760, 73.760], ["M9", 29.324, 73.760], ["M9", 74.624, 73.760],
  ["M9", 79.760, 73.760], ["M9", 85.360, 73.760], ["M9", 90.124, 73.760], ["M9", 135.760, 73.760],
  ["M9", 141.360, 73.760], ["M9", 146.960, 73.760], ["M9", 18.160, 77.760], ["M9", 23.760, 77.760],
  ["M9", 29.324, 77.760], ["M9", 74.624, 77.760], ["M9", 79.760, 77.760], ["M9", 85.360, 77.760],
  ["M9", 90.124, 77.760], ["M9", 135.760, 77.760], ["M9", 141.360, 77.760], ["M9", 146.960, 77.760],
  ["M9", 46.160, 95.760], ["M9", 51.760, 95.760], ["M9", 57.360, 95.760], ["M9", 107.760, 95.760],
  ["M9", 113.360, 95.760], ["M9", 118.960, 95.760], ["M9", 46.160, 99.760], ["M9", 51.760, 99.760],
  ["M9", 57.360, 99.760], ["M9", 107.760, 99.760], ["M9", 113.360, 99.760], ["M9", 118.960, 99.760],
  ["M9", 46.160, 103.760], ["M9", 51.760, 103.760], ["M9", 57.360, 103.760], ["M9", 107.760, 103.760],
  ["M9", 113.360, 103.760], ["M9", 118.960, 103.760], ["M9", 46.160, 107.760], ["M9", 51.760, 107.760],
  ["M9", 57.360, 107.760], ["M9", 107.760, 107.760], ["M9", 113.360, 107.760], ["M9", 118.960, 107.760],
  ["M9", 18.160, 125.760], ["M9", 23.760, 125.760], ["M9", 29.324, 125.760], ["M9", 74.624, 125.760],
  ["M9", 79.760, 125.760], ["M9", 85.360, 125.760], ["M9", 90.124, 125.760], ["M9", 135.760, 125.760],
  ["M9", 141.360, 125.760], ["M9", 146.960, 125.760], ["M9", 18.160, 129.760], ["M9", 23.760, 129.760],
  ["M9", 29.324, 129.760], ["M9", 74.624, 129.760], ["M9", 79.760, 129.760], ["M9", 85.360, 129.760],
  ["M9", 90.124, 129.760], ["M9", 135.760, 129.760], ["M9", 141.360, 129.760], ["M9", 146.960, 129.760],
  ["M9", 18.160, 133.760], ["M9", 23.760, 133.760], ["M9", 29.324, 133.760], ["M9", 74.624, 133.760],
  ["M9", 79.760, 133.760], ["M9", 85.360, 133.760], ["M9", 90.124, 133.760], ["M9", 135.760, 133.760],
  ["M9", 141.360, 133.760], ["M9", 146.960, 133.760], ["M9", 18.160, 137.760], ["M9", 23.760, 137.760],
  ["M9", 29.324, 137.760], ["M9", 74.624, 137.760], ["M9", 79.760, 137.760], ["M9", 85.360, 137.760],
  ["M9", 90.124, 137.760], ["M9", 135.760, 137.760], ["M9", 141.360, 137.760], ["M9", 146.960, 137.760],
  ["M9", 46.160, 155.760], ["M9", 51.760, 155.760], ["M9", 57.360, 155.760], ["M9", 107.760, 155.760],
  ["M9", 113.360, 155.760], ["M9", 118.960, 155.760], ["M9", 46.160, 159.760], ["M9", 51.760, 159.760],
  ["M9", 57.360, 159.760], ["M9", 107.760, 159.760], ["M9", 113.360, 159.760], ["M9", 118.960, 159.760],
  ["M9", 46.160, 163.760], ["M9", 51.760, 163.760], ["M9", 57.360, 163.760], ["M9", 107.760, 163.760],
  ["M9", 113.360, 163.760], ["M9", 118.960, 163.760], ["M9", 46.160, 167.760], ["M9", 51.760, 167.760],
  ["M9", 57.360, 167.760], ["M9", 107.760, 167.760], ["M9", 113.360, 167.760], ["M9", 118.960, 167.760],
  ["M9", 18.160, 185.760], ["M9", 23.760, 185.760], ["M9", 29.324, 185.760], ["M9", 74.624, 185.760],
  ["M9", 79.760, 185.760], ["M9", 85.360, 185.760], ["M9", 90.124, 185.760], ["M9", 135.760, 185.760],
  ["M9", 141.360, 185.760], ["M9", 146.960, 185.760], ["M9", 18.160, 189.760], ["M9", 23.760, 189.760],
  ["M9", 29.324, 189.760], ["M9", 74.624, 189.760], ["M9", 79.760, 189.760], ["M9", 85.360, 189.760],
  ["M9", 90.124, 189.760], ["M9", 135.760, 189.760], ["M9", 141.360, 189.760], ["M9", 146.960, 189.760],
  ["M9", 18.160, 193.760], ["M9", 23.760, 193.760], ["M9", 29.324, 193.760], ["M9", 74.624, 193.760],
  ["M9", 79.760, 193.760], ["M9", 85.360, 193.760], ["M9", 90.124, 193.760], ["M9", 135.760, 193.760],
  ["M9", 141.360, 193.760], ["M9", 146.960, 193.760], ["M9", 18.160, 197.760], ["M9", 23.760, 197.760],
  ["M9", 29.324, 197.760], ["M9", 74.624, 197.760], ["M9", 79.760, 197.760], ["M9", 85.360, 197.760],
  ["M9", 90.124, 197.760], ["M9", 135.760, 197.760], ["M9", 141.360, 197.760], ["M9", 146.960, 197.760],
  ["M9", 46.160, 215.760], ["M9", 51.760, 215.760], ["M9", 57.360, 215.760], ["M9", 107.760, 215.760],
  ["M9", 113.360, 215.760], ["M9", 118.960, 215.760], ["M9", 46.160, 219.760], ["M9", 51.760, 219.760],
  ["M9", 57.360, 219.760], ["M9", 107.760, 219.760], ["M9", 113.360, 219.760], ["M9", 118.960, 219.760],
  ["M9", 46.160, 223.760], ["M9", 51.760, 223.760], ["M9", 57.360, 223.760], ["M9", 107.760, 223.760],
  ["M9", 113.360, 223.760], ["M9", 118.960, 223.760], ["M9", 46.160, 227.760], ["M9", 51.760, 227.760],
  ["M9", 57.360, 227.760], ["M9", 107.760, 227.760], ["M9", 113.360, 227.760], ["M9", 118.960, 227.760],
  ["M9", 18.160, 245.760], ["M9", 23.760, 245.760], ["M9", 29.324, 245.760], ["M9", 74.624, 245.760],
  ["M9", 79.760, 245.760], ["M9", 85.360, 245.760], ["M9", 90.124, 245.760], ["M9", 135.760, 245.760],
  ["M9", 141.360, 245.760], ["M9", 146.960, 245.760], ["M9", 18.160, 249.760], ["M9", 23.760, 249.760],
  ["M9", 29.324, 249.760], ["M9", 74.624, 249.760], ["M9", 79.760, 249.760], ["M9", 85.360, 249.760],
  ["M9", 90.124, 249.760], ["M9", 135.760, 249.760], ["M9", 141.360, 249.760], ["M9", 146.960, 249.760],
  ["M9", 18.160, 253.760], ["M9", 23.760, 253.760], ["M9", 29.324, 253.760], ["M9", 74.624, 253.760],
  ["M9", 79.760, 253.760], ["M9", 85.360, 253.760], ["M9", 90.124, 253.760], ["M9", 135.760, 253.760],
  ["M9", 141.360, 253.760], ["M9", 146.960, 253.760], ["M9", 18.160, 257.760], ["M9", 23.760, 257.760],
  ["M9", 29.324, 257.760], ["M9", 74.624, 257.760], ["M9", 79.760, 257.760], ["M9", 85.360, 257.760],
  ["M9", 90.124, 257.760], ["M9", 135.760, 257.760], ["M9", 141.360, 257.760], ["M9", 146.960, 257.760],
  ["M9", 46.160, 275.760], ["M9", 51.760, 275.760], ["M9", 57.360, 275.760], ["M9", 107.760, 275.760],
  ["M9", 113.360, 275.760], ["M9", 118.960, 275.760], ["M9", 46.160, 279.760], ["M9", 51.760, 279.760],
  ["M9", 57.360, 279.760], ["M9", 107.760, 279.760], ["M9", 113.360, 279.760], ["M9", 118.960, 279.760],
  ["M9", 46.160, 283.760], ["M9", 51.760, 283.760], ["M9", 57.360, 283.760], ["M9", 107.760, 283.760],
  ["M9", 113.360, 283.760], ["M9", 118.960, 283.760], ["M9", 46.160, 287.760], ["M9", 51.760, 287.760],
  ["M9", 57.360, 287.760], ["M9", 107.760, 287.760], ["M9", 113.360, 287.760], ["M9", 118.960, 287.760],
  ["M9", 18.160, 305.760], ["M9", 23.760, 305.760], ["M9", 29.324, 305.760], ["M9", 74.624, 305.760],
  ["M9", 79.760, 305.760], ["M9", 85.360, 305.760], ["M9", 90.124, 305.760], ["M9", 135.760, 305.760],
  ["M9", 141.360, 305.760], ["M9", 146.960, 305.760], ["M9", 18.160, 309.760], ["M9", 23.760, 309.760],
  ["M9", 29.324, 309.760], ["M9", 74.624, 309.760], ["M9", 79.760, 309.760], ["M9", 85.360, 309.760],
  ["M9", 90.124, 309.760], ["M9", 135.760, 309.760], ["M9", 141.360, 309.760], ["M9", 146.960, 309.760],
  ["M9", 18.160, 313.760], ["M9", 23.760, 313.760], ["M9", 29.324, 313.760], ["M9", 74.624, 313.760],
  ["M9", 79.760, 313.760], ["M9", 85.360, 313.760], ["M9", 90.124, 313.760], ["M9", 135.760, 313.760],
  ["M9", 141.360, 313.760], ["M9", 146.960, 313.760], ["M9", 18.160, 317.760], ["M9", 23.760, 317.760],
  ["M9", 29.324, 317.760], ["M9", 74.624, 317.760], ["M9", 79.760, 317.760], ["M9", 85.360, 317.760],
  ["M9", 90.124, 317.760], ["M9", 135.760, 317.760], ["M9", 141.360, 317.760], ["M9", 146.960, 317.760],
  ["M9", 46.160, 335.760], ["M9", 51.760, 335.760], ["M9", 57.360, 335.760], ["M9", 107.760, 335.760],
  ["M9", 113.360, 335.760], ["M9", 118.960, 335.760], ["M9", 46.160, 339.760], ["M9", 51.760, 339.760],
  ["M9", 57.360, 339.760], ["M9", 107.760, 339.760], ["M9", 113.360, 339.760], ["M9", 118.960, 339.760],
  ["M9", 46.160, 343.760], ["M9", 51.760, 343.760], ["M9", 57.360, 343.760], ["M9", 107.760, 343.760],
  ["M9", 113.360, 343.760], ["M9", 118.960, 343.760], ["M9", 46.160, 347.760], ["M9", 51.760, 347.760],
  ["M9", 57.360, 347.760], ["M9", 107.760, 347.760], ["M9", 113.360, 347.760], ["M9", 118.960, 347.760],
  ["M9", 18.160, 365.760], ["M9", 23.760, 365.760], ["M9", 29.324, 365.760], ["M9", 74.624, 365.760],
  ["M9", 79.760, 365.760], ["M9", 85.360, 365.760], ["M9", 90.124, 365.760], ["M9", 135.760, 365.760],
  ["M9", 141.360, 365.760], ["M9", 146.960, 365.760], ["M9", 18.160, 369.760], ["M9", 23.760, 369.760],
  ["M9", 29.324, 369.760], ["M9", 74.624, 369.760], ["M9", 79.760, 369.760], ["M9", 85.360, 369.760],
  ["M9", 90.124, 369.760], ["M9", 135.760, 369.760], ["M9", 141.360, 369.760], ["M9", 146.960, 369.760],
  ["M9", 18.160, 373.760], ["M9", 23.760, 373.760], ["M9", 29.324, 373.760], ["M9", 74.624, 373.760],
  ["M9", 79.760, 373.760], ["M9", 85.360, 373.760], ["M9", 90.124, 373.760], ["M9", 135.760, 373.760],
  ["M9", 141.360, 373.760], ["M9", 146.960, 373.760], ["M9", 18.160, 377.760], ["M9", 23.760, 377.760],
  ["M9", 29.324, 377.760], ["M9", 74.624, 377.760], ["M9", 79.760, 377.760], ["M9", 85.360, 377.760],
  ["M9", 90.124, 377.760], ["M9", 135.760, 377.760], ["M9", 141.360, 377.760], ["M9", 146.960, 377.760],
  ["M9", 46.160, 395.760], ["M9", 51.760, 395.760], ["M9", 57.360, 395.760], ["M9", 107.760, 395.760],
  ["M9", 113.360, 395.760], ["M9", 118.960, 395.760], ["M9", 46.160, 399.760], ["M9", 51.760, 399.760],
  ["M9", 57.360, 399.760], ["M9", 107.760, 399.760], ["M9", 113.360, 399.760], ["M9", 118.960, 399.760],
  ["M9", 46.160, 403.760], ["M9", 51.760, 403.760], ["M9", 57.360, 403.760], ["M9", 107.760, 403.760],
  ["M9", 113.360, 403.760], ["M9", 118.960, 403.760], ["M9", 46.160, 407.760], ["M9", 51.760, 407.760],
  ["M9", 57.360, 407.760], ["M9", 107.760, 407.760], ["M9", 113.360, 407.760], ["M9", 118.960, 407.760],
  ["M9", 18.160, 425.760], ["M9", 23.760, 425.760], ["M9", 29.324, 425.760], ["M9", 74.624, 425.760],
  ["M9", 79.760, 425.760], ["M9", 85.360, 425.760], ["M9", 90.124, 425.760], ["M9", 135.760, 425.760],
  ["M9", 141.360, 425.760], ["M9", 146.960, 425.760], ["M9", 18.160, 429.760], ["M9", 23.760, 429.760],
  ["M9", 29.324, 429.760], ["M9", 74.624, 429.760], ["M9", 79.760, 429.760], ["M9", 85.360, 429.760],
  ["M9", 90.124, 429.760], ["M9", 135.760, 429.760], ["M9", 141.360, 429.760], ["M9", 146.960, 429.760],
  ["M9", 18.160, 433.760], ["M9", 23.760, 433.760], ["M9", 29.324, 433.760], ["M9", 74.624, 433.760],
  ["M9", 79.760, 433.760], ["M9", 85.360, 433.760], ["M9", 90.124, 433.760], ["M9", 135.760, 433.760],
  ["M9", 141.360, 433.760], ["M9", 146.960, 433.760], ["M9", 18.160, 437.760], ["M9", 23.760, 437.760],
  ["M9", 29.324, 437.760], ["M9", 74.624, 437.760], ["M9", 79.760, 437.760], ["M9", 85.360, 437.760],
  ["M9", 90.124, 437.760], ["M9", 135.760, 437.760], ["M9", 141.360, 437.760], ["M9", 146.960, 437.760],
  ["M9", 46.160, 455.760], ["M9", 51.760, 455.760], ["M9", 57.360, 455.760], ["M9", 107.760, 455.760],
  ["M9", 113.360, 455.760], ["M9", 118.960, 455.760], ["M9", 46.160, 459.760], ["M9", 51.760, 459.760],
  ["M9", 57.360, 459.760], ["M9", 107.760, 459.760], ["M9", 113.360, 459.760], ["M9", 118.960, 459.760],
  ["M9", 46.160, 463.760], ["M9", 51.760, 463.760], ["M9", 57.360, 463.760], ["M9", 107.760, 463.760],
  ["M9", 113.360, 463.760], ["M9", 118.960, 463.760], ["M9", 46.160, 467.760], ["M9", 51.760, 467.760],
  ["M9", 57.360, 467.760], ["M9", 107.760, 467.760], ["M9", 113.360, 467.760], ["M9", 118.960, 467.760],
  ["M9", 18.160, 485.760], ["M9", 23.760, 485.760], ["M9", 29.324, 485.760], ["M9", 74.624, 485.760],
  ["M9", 79.760, 485.760], ["M9", 85.360, 485.760], ["M9", 90.124, 485.760], ["M9", 135.760, 485.760],
  ["M9", 141.360, 485.760], ["M9", 146.960, 485.760], ["M9", 18.160, 489.760], ["M9", 23.760, 489.760],
  ["M9", 29.324, 489.760], ["M9", 74.624, 489.760], ["M9", 79.760, 489.760], ["M9", 85.360, 489.760],
  ["M9", 90.124, 489.760], ["M9", 135.760, 489.760], ["M9", 141.360, 489.760], ["M9", 146.960, 489.760],
  ["M9", 18.160, 493.760], ["M9", 23.760, 493.760], ["M9", 29.324, 493.760], ["M9", 74.624, 493.760],
  ["M9", 79.760, 493.760], ["M9", 85.360, 493.760], ["M9", 90.124, 493.760], ["M9", 135.760, 493.760],
  ["M9", 141.360, 493.760], ["M9", 146.960, 493.760], ["M9", 18.160, 497.760], ["M9", 23.760, 497.760],
  ["M9", 29.324, 497.760], ["M9", 74.624, 497.760], ["M9", 79.760, 497.760], ["M9", 85.360, 497.760],
  ["M9", 90.124, 497.760], ["M9", 135.760, 497.760], ["M9", 141.360, 497.760], ["M9", 146.960, 497.760],
  ["M9", 46.160, 515.210], ["M9", 51.760, 515.210], ["M9", 57.360, 515.210], ["M9", 107.760, 515.210],
  ["M9", 113.360, 515.210], ["M9", 118.960, 515.210], ["M9", 46.160, 519.210], ["M9", 51.760, 519.210],
  ["M9", 57.360, 519.210], ["M9", 107.760, 519.210], ["M9", 113.360, 519.210], ["M9", 118.960, 519.210],
  ["M9", 46.160, 523.210], ["M9", 51.760, 523.210], ["M9", 57.360, 523.210], ["M9", 107.760, 523.210],
  ["M9", 113.360, 523.210], ["M9", 118.960, 523.210], ["M9", 46.160, 527.210], ["M9", 51.760, 527.210],
  ["M9", 57.360, 527.210], ["M9", 107.760, 527.210], ["M9", 113.360, 527.210], ["M9", 118.960, 527.210],
]
sources.VSS = [
  ["M9", 44.224, 5.760], ["M9", 48.960, 5.760], ["M9", 54.560, 5.760], ["M9", 59.724, 5.760],
  ["M9", 105.024, 5.760], ["M9", 110.560, 5.760], ["M9", 116.160, 5.760], ["M9", 44.224, 9.760],
  ["M9", 48.960, 9.760], ["M9", 54.560, 9.760], ["M9", 59.724, 9.760], ["M9", 105.024, 9.760],
  ["M9", 110.560, 9.760], ["M9", 116.160, 9.760], ["M9", 44.224, 13.760], ["M9", 48.960, 13.760],
  ["M9", 54.560, 13.760], ["M9", 59.724, 13.760], ["M9", 105.024, 13.760], ["M9", 110.560, 13.760],
  ["M9", 116.160, 13.760], ["M9", 44.224, 17.760], ["M9", 48.960, 17.760], ["M9", 54.560, 17.760],
  ["M9", 59.724, 17.760], ["M9", 105.024, 17.760], ["M9", 110.560, 17.760], ["M9", 116.160, 17.760],
  ["M9", 15.360, 35.760], ["M9", 20.960, 35.760], ["M9", 26.560, 35.760], ["M9", 76.960, 35.760],
  ["M9", 82.560, 35.760], ["M9", 88.160, 35.760], ["M9", 138.560, 35.760], ["M9", 144.160, 35.760],
  ["M9", 149.524, 35.760], ["M9", 15.360, 39.760], ["M9", 20.960, 39.760], ["M9", 26.560, 39.760],
  ["M9", 76.960, 39.760], ["M9", 82.560, 39.760], ["M9", 88.160, 39.760], ["M9", 138.560, 39.760],
  ["M9", 144.160, 39.760], ["M9", 149.524, 39.760], ["M9", 15.360, 43.760], ["M9", 20.960, 43.760],
  ["M9", 26.560, 43.760], ["M9", 76.960, 43.760], ["M9", 82.560, 43.760], ["M9", 88.160, 43.760],
  ["M9", 138.560, 43.760], ["M9", 144.160, 43.760], ["M9", 149.524, 43.760], ["M9", 15.360, 47.760],
  ["M9", 20.960, 47.760], ["M9", 26.560, 47.760], ["M9", 76.960, 47.760], ["M9", 82.560, 47.760],
  ["M9", 88.160, 47.760], ["M9", 138.560, 47.760], ["M9", 144.160, 47.760], ["M9", 149.524, 47.760],
  ["M9", 44.224, 65.760], ["M9", 48.960, 65.760], ["M9", 54.560, 65.760], ["M9", 59.724, 65.760],
  ["M9", 105.024, 65.760], ["M9", 110.560, 65.760], ["M9", 116.160, 65.760], ["M9", 44.224, 69.760],
  ["M9", 48.960, 69.760], ["M9", 54.560, 69.760], ["M9", 59.724, 69.760], ["M9", 105.024, 69.760],
  ["M9", 110.560, 69.760], ["M9", 116.160, 69.760], ["M9", 44.224, 73.760], ["M9", 48.960, 73.760],
  ["M9", 54.560, 73.760], ["M9", 59.724, 73.760], ["M9", 105.024, 73.760], ["M9", 110.560, 73.760],
  ["M9", 116.160, 73.760], ["M9", 44.224, 77.760], ["M9", 48.960, 77.760], ["M9", 54.560, 77.760],
  ["M9", 59.724, 77.760], ["M9", 105.024, 77.760], ["M9", 110.560, 77.760], ["M9", 116.160, 77.760],
  ["M9", 15.360, 95.760], ["M9", 20.960, 95.760], ["M9", 26.560, 95.760], ["M9", 76.960, 95.760],
  ["M9", 82.560, 95.760], ["M9", 88.160, 95.760], ["M9", 138.560, 95.760], ["M9", 144.160, 95.760],
  ["M9", 149.524, 95.760], ["M9", 15.360, 99.760], ["M9", 20.960, 99.760], ["M9", 26.560, 99.760],
  ["M9", 76.960, 99.760], ["M9", 82.560, 99.760], ["M9", 88.160, 99.760], ["M9", 138.560, 99.760],
  ["M9", 144.160, 99.760], ["M9", 149.524, 99.760], ["M9", 15.360, 103.760], ["M9", 20.960, 103.760],
  ["M9", 26.560, 103.760], ["M9", 76.960, 103.760], ["M9", 82.560, 103.760], ["M9", 88.160, 103.760],
  ["M9", 138.560, 103.760], ["M9", 144.160, 103.760], ["M9", 149.524, 103.760], ["M9", 15.360, 107.760],
  ["M9", 20.960, 107.760], ["M9", 26.560, 107.760], ["M9", 76.960, 107.760], ["M9", 82.560, 107.760],
  ["M9", 88.160, 107.760], ["M9", 138.560, 107.760], ["M9", 144.160, 107.760], ["M9", 149.524, 107.760],
  ["M9", 44.224, 125.760], ["M9", 48.960, 125.760], ["M9", 54.560, 125.760], ["M9", 59.724, 125.760],
  ["M9", 105.024, 125.760], ["M9", 110.560, 125.760], ["M9", 116.160, 125.760], ["M9", 44.224, 129.760],
  ["M9", 48.960, 129.760], ["M9", 54.560, 129.760], ["M9", 59.724, 129.760], ["M9", 105.024, 129.760],
  ["M9", 110.560, 129.760], ["M9", 116.160, 129.760], ["M9", 44.224, 133.760], ["M9", 48.960, 133.760],
  ["M9", 54.560, 133.760], ["M9", 59.724, 133.760], ["M9", 105.024, 133.760], ["M9", 110.560, 133.760],
  ["M9", 116.160, 133.760], ["M9", 44.224, 137.760], ["M9", 48.960, 137.760], ["M9", 54.560, 137.760],
  ["M9", 59.724, 137.760], ["M9", 105.024, 137.760], ["M9", 110.560, 137.760], ["M9", 116.160, 137.760],
  ["M9", 15.360, 155.760], ["M9", 20.960, 155.760], ["M9", 26.560, 155.760], ["M9", 76.960, 155.760],
  ["M9", 82.560, 155.760], ["M9", 88.160, 155.760], ["M9", 138.560, 155.760], ["M9", 144.160, 155.760],
  ["M9", 149.524, 155.760], ["M9", 15.360, 159.760], ["M9", 20.960, 159.760], ["M9", 26.560, 159.760],
  ["M9", 76.960, 159.760], ["M9", 82.560, 159.760], ["M9", 88.160, 159.760], ["M9", 138.560, 159.760],
  ["M9", 144.160, 159.760], ["M9", 149.524, 159.760], ["M9", 15.360, 163.760], ["M9", 20.960, 163.760],
  ["M9", 26.560, 163.760], ["M9", 76.960, 163.760], ["M9", 82.560, 163.760], ["M9", 88.160, 163.760],
  ["M9", 138.560, 163.760], ["M9", 144.160, 163.760], ["M9", 149.524, 163.760], ["M9", 15.360, 167.760],
  ["M9", 20.960, 167.760], ["M9", 26.560, 167.760], ["M9", 76.960, 167.760], ["M9", 82.560, 167.760],
  ["M9", 88.160, 167.760], ["M9", 138.560, 167.760], ["M9", 144.160, 167.760], ["M9", 149.524, 167.760],
  ["M9", 44.224, 185.760], ["M9", 48.960, 185.760], ["M9", 54.560, 185.760], ["M9", 59.724, 185.760],
  ["M9", 105.024, 185.760], ["M9", 110.560, 185.760], ["M9", 116.160, 185.760], ["M9", 44.224, 189.760],
  ["M9", 48.960, 189.760], ["M9", 54.560, 189.760], ["M9", 59.724, 189.760], ["M9", 105.024, 189.760],
  ["M9", 110.560, 189.760], ["M9", 116.160, 189.760], ["M9", 44.224, 193.760], ["M9", 48.960, 193.760],
  ["M9", 54.560, 193.760], ["M9", 59.724, 193.760], ["M9", 105.024, 193.760], ["M9", 110.560, 193.760],
  ["M9", 116.160, 193.760], ["M9", 44.224, 197.760], ["M9", 48.960, 197.760], ["M9", 54.560, 197.760],
  ["M9", 59.724, 197.760], ["M9", 105.024, 197.760], ["M9", 110.560, 197.760], ["M9", 116.160, 197.760],
  ["M9", 15.360, 215.760], ["M9", 20.960, 215.760], ["M9", 26.560, 215.760], ["M9", 76.960, 215.760],
  ["M9", 82.560, 215.760], ["M9", 88.160, 215.760], ["M9", 138.560, 215.760], ["M9", 144.160, 215.760],
  ["M9", 149.524, 215.760], ["M9", 15.360, 219.760], ["M9", 20.960, 219.760], ["M9", 26.560, 219.760],
  ["M9", 76.960, 219.760], ["M9", 82.560, 219.760], ["M9", 88.160, 219.760], ["M9", 138.560, 219.760],
  ["M9", 144.160, 219.760], ["M9", 149.524, 219.760], ["M9", 15.360, 223.760], ["M9", 20.960, 223.760],
  ["M9", 26.560, 223.760], ["M9", 76.960, 223.760], ["M9", 82.560, 223.760], ["M9", 88.160, 223.760],
  ["M9", 138.560, 223.760], ["M9", 144.160, 223.760], ["M9", 149.524, 223.760], ["M9", 15.360, 227.760],
  ["M9", 20.960, 227.760], ["M9", 26.560, 227.760], ["M9", 76.960, 227.760], ["M9", 82.560, 227.760],
  ["M9", 88.160, 227.760], ["M9", 138.560, 227.760], ["M9", 144.160, 227.760], ["M9", 149.524, 227.760],
  ["M9", 44.224, 245.760], ["M9", 48.960, 245.760], ["M9", 54.560, 245.760], ["M9", 59.724, 245.760],
  ["M9", 105.024, 245.760], ["M9", 110.560, 245.760], ["M9", 116.160, 245.760], ["M9", 44.224, 249.760],
  ["M9", 48.960, 249.760], ["M9", 54.560, 249.760], ["M9", 59.724, 249.760], ["M9", 105.024, 249.760],
  ["M9", 110.560, 249.760], ["M9", 116.160, 249.760], ["M9", 44.224, 253.760], ["M9", 48.960, 253.760],
  ["M9", 54.560, 253.760], ["M9", 59.724, 253.760], ["M9", 105.024, 253.760], ["M9", 110.560, 253.760],
  ["M9", 116.160, 253.760], ["M9", 44.224, 257.760], ["M9", 48.960, 257.760], ["M9", 54.560, 257.760],
  ["M9", 59.724, 257.760], ["M9", 105.024, 257.760], ["M9", 110.560, 257.760], ["M9", 116.160, 257.760],
  ["M9", 15.360, 275.760], ["M9", 20.960, 275.760], ["M9", 26.560, 275.760], ["M9", 76.960, 275.760],
  ["M9", 82.560, 275.760], ["M9", 88.160, 275.760], ["M9", 138.560, 275.760], ["M9", 144.160, 275.760],
  ["M9", 149.524, 275.760], ["M9", 15.360, 279.760], ["M9", 20.960, 279.760], ["M9", 26.560, 279.760],
  ["M9", 76.960, 279.760], ["M9", 82.560, 279.760], ["M9", 88.160, 279.760], ["M9", 138.560, 279.760],
  ["M9", 144.160, 279.760], ["M9", 149.524, 279.760], ["M9", 15.360, 283.760], ["M9", 20.960, 283.760],
  ["M9", 26.560, 283.760], ["M9", 76.960, 283.760], ["M9", 82.560, 283.760], ["M9", 88.160, 283.760],
  ["M9", 138.560, 283.760], ["M9", 144.160, 283.760], ["M9", 149.524, 283.760], ["M9", 15.360, 287.760],
  ["M9", 20.960, 287.760], ["M9", 26.560, 287.760], ["M9", 76.960, 287.760], ["M9", 82.560, 287.760],
  ["M9", 88.160, 287.760], ["M9", 138.560, 287.760], ["M9", 144.160, 287.760], ["M9", 149.524, 287.760],
  ["M9", 44.224, 305.760], ["M9", 48.960, 305.760], ["M9", 54.560, 305.760], ["M9", 59.724, 305.760],
  ["M9", 105.024, 305.760], ["M9", 110.560, 305.760], ["M9", 116.160, 305.760], ["M9", 44.224, 309.760],
  ["M9", 48.960, 309.760], ["M9", 54.560, 309.760], ["M9", 59.724, 309.760], ["M9", 105.024, 309.760],
  ["M9", 110.560, 309.760], ["M9", 116.160, 309.760], ["M9", 44.224, 313.760], ["M9", 48.960, 313.760],
  ["M9", 54.560, 313.760], ["M9", 59.724, 313.760], ["M9", 105.024, 313.760], ["M9", 110.560, 313.760],
  ["M9", 116.160, 313.760], ["M9", 44.224, 317.760], ["M9", 48.960, 317.760], ["M9", 54.560, 317.760],
  ["M9", 59.724, 317.760], ["M9", 105.024, 317.760], ["M9", 110.560, 317.760], ["M9", 116.160, 317.760],
  ["M9", 15.360, 335.760], ["M9", 20.960, 335.760], ["M9", 26.560, 335.760], ["M9", 76.960, 335.760],
  ["M9", 82.560, 335.760], ["M9", 88.160, 335.760], ["M9", 138.560, 335.760], ["M9", 144.160, 335.760],
  ["M9", 149.524, 335.760], ["M9", 15.360, 339.760], ["M9", 20.960, 339.760], ["M9", 26.560, 339.760],
  ["M9", 76.960, 339.760], ["M9", 82.560, 339.760], ["M9", 88.160, 339.760], ["M9", 138.560, 339.760],
  ["M9", 144.160, 339.760], ["M9", 149.524, 339.760], ["M9", 15.360, 343.760], ["M9", 20.960, 343.760],
  ["M9", 26.560, 343.760], ["M9", 76.960, 343.760], ["M9", 82.560, 343.760], ["M9", 88.160, 343.760],
  ["M9", 138.560, 343.760], ["M9", 144.160, 343.760], ["M9", 149.524, 343.760], ["M9", 15.360, 347.760],
  ["M9", 20.960, 347.760], ["M9", 26.560, 347.760], ["M9", 76.960, 347.760], ["M9", 82.560, 347.760],
  ["M9", 88.160, 347.760], ["M9", 138.560, 347.760], ["M9", 144.160, 347.760], ["M9", 149.524, 347.760],
  ["M9", 44.224, 365.760], ["M9", 48.960, 365.760], ["M9", 54.560, 365.760], ["M9", 59.724, 365.760],
  ["M9", 105.024, 365.760], ["M9", 110.560, 365.760], ["M9", 116.160, 365.760], ["M9", 44.224, 369.760],
  ["M9", 48.960, 369.760], ["M9", 54.560, 369.760], ["M9", 59.724, 369.760], ["M9", 105.024, 369.760],
  ["M9", 110.560, 369.760], ["M9", 116.160, 369.760], ["M9", 44.224, 373.760], ["M9", 48.960, 373.760],
  ["M9", 54.560, 373.760], ["M9", 59.724, 373.760], ["M9", 105.024, 373.760], ["M9", 110.560, 373.760],
  ["M9", 116.160, 373.760], ["M9", 44.224, 377.760], ["M9", 48.960, 377.760], ["M9", 54.560, 377.760],
  ["M9", 59.724, 377.760], ["M9", 105.024, 377.760], ["M9", 110.560, 377.760], ["M9", 116.160, 377.760],
  ["M9", 15.360, 395.760], ["M9", 20.960, 395.760], ["M9", 26.560, 395.760], ["M9", 76.960, 395.760],
  ["M9", 82.560, 395.760], ["M9", 88.160, 395.760], ["M9", 138.560, 395.760], ["M9", 144.160, 395.760],
  ["M9", 149.524, 395.760], ["M9", 15.360, 399.760], ["M9", 20.960, 399.760], ["M9", 26.560, 399.760],
  ["M9", 76.960, 399.760], ["M9", 82.560, 399.760], ["M9", 88.160, 399.760], ["M9", 138.560, 399.760],
  ["M9", 144.160, 399.760], ["M9", 149.524, 399.760], ["M9", 15.360, 403.760], ["M9", 20.960, 403.760],
  ["M9", 26.560, 403.760], ["M9", 76.960, 403.760], ["M9", 82.560, 403.760], ["M9", 88.160, 403.760],
  ["M9", 138.560, 403.760], ["M9", 144.160, 403.760], ["M9", 149.524, 403.760], ["M9", 15.360, 407.760],
  ["M9", 20.960, 407.760], ["M9", 26.560, 407.760], ["M9", 76.960, 407.760], ["M9", 82.560, 407.760],
  ["M9", 88.160, 407.760], ["M9", 138.560, 407.760], ["M9", 144.160, 407.760], ["M9", 149.524, 407.760],
  ["M9", 44.224, 425.760], ["M9", 48.960, 425.760], ["M9", 54.560, 425.760], ["M9", 59.724, 425.760],
  ["M9", 105.024, 425.760], ["M9", 110.560, 425.760], ["M9", 116.160, 425.760], ["M9", 44.224, 429.760],
  ["M9", 48.960, 429.760], ["M9", 54.560, 429.760], ["M9", 59.724, 429.760], ["M9", 105.024, 429.760],
  ["M9", 110.560, 429.760], ["M9", 116.160, 429.760], ["M9", 44.224, 433.760], ["M9", 48.960, 433.760],
  ["M9", 54.560, 433.760], ["M9", 59.724, 433.760], ["M9", 105.024, 433.760], ["M9", 110.560, 433.760],
  ["M9", 116.160, 433.760], ["M9", 44.224, 437.760], ["M9", 48.960, 437.760], ["M9", 54.560, 437.760],
  ["M9", 59.724, 437.760], ["M9", 105.024, 437.760], ["M9", 110.560, 437.760], ["M9", 116.160, 437.760],
  ["M9", 15.360, 455.760], ["M9", 20.960, 455.760], ["M9", 26.560, 455.760], ["M9", 76.960, 455.760],
  ["M9", 82.560, 455.760], ["M9", 88.160, 455.760], ["M9", 138.560, 455.760], ["M9", 144.160, 455.760],
  ["M9", 149.524, 455.760], ["M9", 15.360, 459.760], ["M9", 20.960, 459.760], ["M9", 26.560, 459.760],
  ["M9", 76.960, 459.760], ["M9", 82.560, 459.760], ["M9", 88.160, 459.760], ["M9", 138.560, 459.760],
  ["M9", 144.160, 459.760], ["M9", 149.524, 459.760], ["M9", 15.360, 463.760], ["M9", 20.960, 463.760],
  ["M9", 26.560, 463.760], ["M9", 76.960, 463.760], ["M9", 82.560, 463.760], ["M9", 88.160, 463.760],
  ["M9", 138.560, 463.760], ["M9", 144.160, 463.760], ["M9", 149.524, 463.760], ["M9", 15.360, 467.760],
  ["M9", 20.960, 467.760], ["M9", 26.560, 467.760], ["M9", 76.960, 467.760], ["M9", 82.560, 467.760],
  ["M9", 88.160, 467.760], ["M9", 138.560, 467.760], ["M9", 144.160, 467.760], ["M9", 149.524, 467.760],
  ["M9", 44.224, 485.760], ["M9", 48.960, 485.760], ["M9", 54.560, 485.760], ["M9", 59.724, 485.760],
  ["M9", 105.024, 485.760], ["M9", 110.560, 485.760], ["M9", 116.160, 485.760], ["M9", 44.224, 489.760],
  ["M9", 48.960, 489.760], ["M9", 54.560, 489.760], ["M9", 59.724, 489.760], ["M9", 105.024, 489.760],
  ["M9", 110.560, 489.760], ["M9", 116.160, 489.760], ["M9", 44.224, 493.760], ["M9", 48.960, 493.760],
  ["M9", 54.560, 493.760], ["M9", 59.724, 493.760], ["M9", 105.024, 493.760], ["M9", 110.560, 493.760],
  ["M9", 116.160, 493.760], ["M9", 44.224, 497.760], ["M9", 48.960, 497.760], ["M9", 54.560, 497.760],
  ["M9", 59.724, 497.760], ["M9", 105.024, 497.760], ["M9", 110.560, 497.760], ["M9", 116.160, 497.760],
  ["M9", 15.360, 515.760], ["M9", 20.960, 515.760], ["M9", 26.560, 515.760], ["M9", 76.960, 515.760],
  ["M9", 82.560, 515.760], ["M9", 88.160, 515.760], ["M9", 138.560, 515.760], ["M9", 144.160, 515.760],
  ["M9", 149.524, 515.760], ["M9", 15.360, 519.760], ["M9", 20.960, 519.760], ["M9", 26.560, 519.760],
  ["M9", 76.960, 519.760], ["M9", 82.560, 519.760], ["M9", 88.160, 519.760], ["M9", 138.560, 519.760],
  ["M9", 144.160, 519.760], ["M9", 149.524, 519.760], ["M9", 15.360, 523.760], ["M9", 20.960, 523.760],
  ["M9", 26.560, 523.760], ["M9", 76.960, 523.760], ["M9", 82.560, 523.760], ["M9", 88.160, 523.760],
  ["M9", 138.560, 523.760], ["M9", 144.160, 523.760], ["M9", 149.524, 523.760], ["M9", 15.360, 527.760],
  ["M9", 20.960, 527.760], ["M9", 26.560, 527.760], ["M9", 76.960, 527.760], ["M9", 82.560, 527.760],
  ["M9", 88.160, 527.760], ["M9", 138.560, 527.760], ["M9", 144.160, 527.760], ["M9", 149.524, 527.760],
]
# End of the bump sources
