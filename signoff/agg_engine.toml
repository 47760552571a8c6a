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
  ["M9", 12.704, 12.120], ["M9", 18.160, 12.120], ["M9", 23.760, 12.120], ["M9", 74.160, 12.120],
  ["M9", 79.760, 12.120], ["M9", 85.360, 12.120], ["M9", 135.760, 12.120], ["M9", 141.360, 12.120],
  ["M9", 146.960, 12.120], ["M9", 12.704, 16.120], ["M9", 18.160, 16.120], ["M9", 23.760, 16.120],
  ["M9", 74.160, 16.120], ["M9", 79.760, 16.120], ["M9", 85.360, 16.120], ["M9", 135.760, 16.120],
  ["M9", 141.360, 16.120], ["M9", 146.960, 16.120], ["M9", 12.704, 20.120], ["M9", 18.160, 20.120],
  ["M9", 23.760, 20.120], ["M9", 74.160, 20.120], ["M9", 79.760, 20.120], ["M9", 85.360, 20.120],
  ["M9", 135.760, 20.120], ["M9", 141.360, 20.120], ["M9", 146.960, 20.120], ["M9", 12.704, 24.120],
  ["M9", 18.160, 24.120], ["M9", 23.760, 24.120], ["M9", 74.160, 24.120], ["M9", 79.760, 24.120],
  ["M9", 85.360, 24.120], ["M9", 135.760, 24.120], ["M9", 141.360, 24.120], ["M9", 146.960, 24.120],
  ["M9", 46.160, 42.120], ["M9", 51.760, 42.120], ["M9", 57.203, 42.120], ["M9", 102.504, 42.120],
  ["M9", 107.760, 42.120], ["M9", 113.360, 42.120], ["M9", 46.160, 46.120], ["M9", 51.760, 46.120],
  ["M9", 57.203, 46.120], ["M9", 102.504, 46.120], ["M9", 107.760, 46.120], ["M9", 113.360, 46.120],
  ["M9", 46.160, 50.120], ["M9", 51.760, 50.120], ["M9", 57.203, 50.120], ["M9", 102.504, 50.120],
  ["M9", 107.760, 50.120], ["M9", 113.360, 50.120], ["M9", 46.160, 54.120], ["M9", 51.760, 54.120],
  ["M9", 57.203, 54.120], ["M9", 102.504, 54.120], ["M9", 107.760, 54.120], ["M9", 113.360, 54.120],
  ["M9", 12.704, 72.120], ["M9", 18.160, 72.120], ["M9", 23.760, 72.120], ["M9", 74.160, 72.120],
  ["M9", 79.760, 72.120], ["M9", 85.360, 72.120], ["M9", 135.760, 72.120], ["M9", 141.360, 72.120],
  ["M9", 146.960, 72.120], ["M9", 12.704, 76.120], ["M9", 18.160, 76.120], ["M9", 23.760, 76.120],
  ["M9", 74.160, 76.120], ["M9", 79.760, 76.120], ["M9", 85.360, 76.120], ["M9", 135.760, 76.120],
  ["M9", 141.360, 76.120], ["M9", 146.960, 76.120], ["M9", 12.704, 80.120], ["M9", 18.160, 80.120],
  ["M9", 23.760, 80.120], ["M9", 74.160, 80.120], ["M9", 79.760, 80.120], ["M9", 85.360, 80.120],
  ["M9", 135.760, 80.120], ["M9", 141.360, 80.120], ["M9", 146.960, 80.120], ["M9", 12.704, 84.120],
  ["M9", 18.160, 84.120], ["M9", 23.760, 84.120], ["M9", 74.160, 84.120], ["M9", 79.760, 84.120],
  ["M9", 85.360, 84.120], ["M9", 135.760, 84.120], ["M9", 141.360, 84.120], ["M9", 146.960, 84.120],
  ["M9", 46.160, 102.120], ["M9", 51.760, 102.120], ["M9", 57.203, 102.120], ["M9", 102.504, 102.120],
  ["M9", 107.760, 102.120], ["M9", 113.360, 102.120], ["M9", 46.160, 106.120], ["M9", 51.760, 106.120],
  ["M9", 57.203, 106.120], ["M9", 102.504, 106.120], ["M9", 107.760, 106.120], ["M9", 113.360, 106.120],
  ["M9", 46.160, 110.120], ["M9", 51.760, 110.120], ["M9", 57.203, 110.120], ["M9", 102.504, 110.120],
  ["M9", 107.760, 110.120], ["M9", 113.360, 110.120], ["M9", 46.160, 114.120], ["M9", 51.760, 114.120],
  ["M9", 57.203, 114.120], ["M9", 102.504, 114.120], ["M9", 107.760, 114.120], ["M9", 113.360, 114.120],
  ["M9", 12.704, 132.120], ["M9", 18.160, 132.120], ["M9", 23.760, 132.120], ["M9", 74.160, 132.120],
  ["M9", 79.760, 132.120], ["M9", 85.360, 132.120], ["M9", 135.760, 132.120], ["M9", 141.360, 132.120],
  ["M9", 146.960, 132.120], ["M9", 12.704, 136.120], ["M9", 18.160, 136.120], ["M9", 23.760, 136.120],
  ["M9", 74.160, 136.120], ["M9", 79.760, 136.120], ["M9", 85.360, 136.120], ["M9", 135.760, 136.120],
  ["M9", 141.360, 136.120], ["M9", 146.960, 136.120], ["M9", 12.704, 140.120], ["M9", 18.160, 140.120],
  ["M9", 23.760, 140.120], ["M9", 74.160, 140.120], ["M9", 79.760, 140.120], ["M9", 85.360, 140.120],
  ["M9", 135.760, 140.120], ["M9", 141.360, 140.120], ["M9", 146.960, 140.120], ["M9", 12.704, 144.120],
  ["M9", 18.160, 144.120], ["M9", 23.760, 144.120], ["M9", 74.160, 144.120], ["M9", 79.760, 144.120],
  ["M9", 85.360, 144.120], ["M9", 135.760, 144.120], ["M9", 141.360, 144.120], ["M9", 146.960, 144.120],
  ["M9", 46.160, 162.120], ["M9", 51.760, 162.120], ["M9", 57.203, 162.120], ["M9", 102.504, 162.120],
  ["M9", 107.760, 162.120], ["M9", 113.360, 162.120], ["M9", 46.160, 166.120], ["M9", 51.760, 166.120],
  ["M9", 57.203, 166.120], ["M9", 102.504, 166.120], ["M9", 107.760, 166.120], ["M9", 113.360, 166.120],
  ["M9", 46.160, 170.120], ["M9", 51.760, 170.120], ["M9", 57.203, 170.120], ["M9", 102.504, 170.120],
  ["M9", 107.760, 170.120], ["M9", 113.360, 170.120], ["M9", 46.160, 174.120], ["M9", 51.760, 174.120],
  ["M9", 57.203, 174.120], ["M9", 102.504, 174.120], ["M9", 107.760, 174.120], ["M9", 113.360, 174.120],
  ["M9", 12.704, 192.120], ["M9", 18.160, 192.120], ["M9", 23.760, 192.120], ["M9", 74.160, 192.120],
  ["M9", 79.760, 192.120], ["M9", 85.360, 192.120], ["M9", 135.760, 192.120], ["M9", 141.360, 192.120],
  ["M9", 146.960, 192.120], ["M9", 12.704, 196.120], ["M9", 18.160, 196.120], ["M9", 23.760, 196.120],
  ["M9", 74.160, 196.120], ["M9", 79.760, 196.120], ["M9", 85.360, 196.120], ["M9", 135.760, 196.120],
  ["M9", 141.360, 196.120], ["M9", 146.960, 196.120], ["M9", 12.704, 200.120], ["M9", 18.160, 200.120],
  ["M9", 23.760, 200.120], ["M9", 74.160, 200.120], ["M9", 79.760, 200.120], ["M9", 85.360, 200.120],
  ["M9", 135.760, 200.120], ["M9", 141.360, 200.120], ["M9", 146.960, 200.120], ["M9", 12.704, 204.120],
  ["M9", 18.160, 204.120], ["M9", 23.760, 204.120], ["M9", 74.160, 204.120], ["M9", 79.760, 204.120],
  ["M9", 85.360, 204.120], ["M9", 135.760, 204.120], ["M9", 141.360, 204.120], ["M9", 146.960, 204.120],
  ["M9", 46.160, 222.120], ["M9", 51.760, 222.120], ["M9", 57.203, 222.120], ["M9", 102.504, 222.120],
  ["M9", 107.760, 222.120], ["M9", 113.360, 222.120], ["M9", 46.160, 226.120], ["M9", 51.760, 226.120],
  ["M9", 57.203, 226.120], ["M9", 102.504, 226.120], ["M9", 107.760, 226.120], ["M9", 113.360, 226.120],
  ["M9", 46.160, 230.120], ["M9", 51.760, 230.120], ["M9", 57.203, 230.120], ["M9", 102.504, 230.120],
  ["M9", 107.760, 230.120], ["M9", 113.360, 230.120], ["M9", 46.160, 234.120], ["M9", 51.760, 234.120],
  ["M9", 57.203, 234.120], ["M9", 102.504, 234.120], ["M9", 107.760, 234.120], ["M9", 113.360, 234.120],
  ["M9", 12.704, 252.120], ["M9", 18.160, 252.120], ["M9", 23.760, 252.120], ["M9", 74.160, 252.120],
  ["M9", 79.760, 252.120], ["M9", 85.360, 252.120], ["M9", 135.760, 252.120], ["M9", 141.360, 252.120],
  ["M9", 146.960, 252.120], ["M9", 12.704, 256.120], ["M9", 18.160, 256.120], ["M9", 23.760, 256.120],
  ["M9", 74.160, 256.120], ["M9", 79.760, 256.120], ["M9", 85.360, 256.120], ["M9", 135.760, 256.120],
  ["M9", 141.360, 256.120], ["M9", 146.960, 256.120], ["M9", 12.704, 260.120], ["M9", 18.160, 260.120],
  ["M9", 23.760, 260.120], ["M9", 74.160, 260.120], ["M9", 79.760, 260.120], ["M9", 85.360, 260.120],
  ["M9", 135.760, 260.120], ["M9", 141.360, 260.120], ["M9", 146.960, 260.120], ["M9", 12.704, 264.120],
  ["M9", 18.160, 264.120], ["M9", 23.760, 264.120], ["M9", 74.160, 264.120], ["M9", 79.760, 264.120],
  ["M9", 85.360, 264.120], ["M9", 135.760, 264.120], ["M9", 141.360, 264.120], ["M9", 146.960, 264.120],
  ["M9", 46.160, 282.120], ["M9", 51.760, 282.120], ["M9", 57.203, 282.120], ["M9", 102.504, 282.120],
  ["M9", 107.760, 282.120], ["M9", 113.360, 282.120], ["M9", 46.160, 286.120], ["M9", 51.760, 286.120],
  ["M9", 57.203, 286.120], ["M9", 102.504, 286.120], ["M9", 107.760, 286.120], ["M9", 113.360, 286.120],
  ["M9", 46.160, 290.120], ["M9", 51.760, 290.120], ["M9", 57.203, 290.120], ["M9", 102.504, 290.120],
  ["M9", 107.760, 290.120], ["M9", 113.360, 290.120], ["M9", 46.160, 294.120], ["M9", 51.760, 294.120],
  ["M9", 57.203, 294.120], ["M9", 102.504, 294.120], ["M9", 107.760, 294.120], ["M9", 113.360, 294.120],
  ["M9", 12.704, 312.120], ["M9", 18.160, 312.120], ["M9", 23.760, 312.120], ["M9", 74.160, 312.120],
  ["M9", 79.760, 312.120], ["M9", 85.360, 312.120], ["M9", 135.760, 312.120], ["M9", 141.360, 312.120],
  ["M9", 146.960, 312.120], ["M9", 12.704, 316.120], ["M9", 18.160, 316.120], ["M9", 23.760, 316.120],
  ["M9", 74.160, 316.120], ["M9", 79.760, 316.120], ["M9", 85.360, 316.120], ["M9", 135.760, 316.120],
  ["M9", 141.360, 316.120], ["M9", 146.960, 316.120], ["M9", 12.704, 320.120], ["M9", 18.160, 320.120],
  ["M9", 23.760, 320.120], ["M9", 74.160, 320.120], ["M9", 79.760, 320.120], ["M9", 85.360, 320.120],
  ["M9", 135.760, 320.120], ["M9", 141.360, 320.120], ["M9", 146.960, 320.120], ["M9", 12.704, 324.120],
  ["M9", 18.160, 324.120], ["M9", 23.760, 324.120], ["M9", 74.160, 324.120], ["M9", 79.760, 324.120],
  ["M9", 85.360, 324.120], ["M9", 135.760, 324.120], ["M9", 141.360, 324.120], ["M9", 146.960, 324.120],
  ["M9", 46.160, 342.120], ["M9", 51.760, 342.120], ["M9", 57.203, 342.120], ["M9", 102.504, 342.120],
  ["M9", 107.760, 342.120], ["M9", 113.360, 342.120], ["M9", 46.160, 346.120], ["M9", 51.760, 346.120],
  ["M9", 57.203, 346.120], ["M9", 102.504, 346.120], ["M9", 107.760, 346.120], ["M9", 113.360, 346.120],
  ["M9", 46.160, 350.120], ["M9", 51.760, 350.120], ["M9", 57.203, 350.120], ["M9", 102.504, 350.120],
  ["M9", 107.760, 350.120], ["M9", 113.360, 350.120], ["M9", 46.160, 354.120], ["M9", 51.760, 354.120],
  ["M9", 57.203, 354.120], ["M9", 102.504, 354.120], ["M9", 107.760, 354.120], ["M9", 113.360, 354.120],
  ["M9", 12.704, 372.120], ["M9", 18.160, 372.120], ["M9", 23.760, 372.120], ["M9", 74.160, 372.120],
  ["M9", 79.760, 372.120], ["M9", 85.360, 372.120], ["M9", 135.760, 372.120], ["M9", 141.360, 372.120],
  ["M9", 146.960, 372.120], ["M9", 12.704, 376.120], ["M9", 18.160, 376.120], ["M9", 23.760, 376.120],
  ["M9", 74.160, 376.120], ["M9", 79.760, 376.120], ["M9", 85.360, 376.120], ["M9", 135.760, 376.120],
  ["M9", 141.360, 376.120], ["M9", 146.960, 376.120], ["M9", 12.704, 380.120], ["M9", 18.160, 380.120],
  ["M9", 23.760, 380.120], ["M9", 74.160, 380.120], ["M9", 79.760, 380.120], ["M9", 85.360, 380.120],
  ["M9", 135.760, 380.120], ["M9", 141.360, 380.120], ["M9", 146.960, 380.120], ["M9", 12.704, 384.120],
  ["M9", 18.160, 384.120], ["M9", 23.760, 384.120], ["M9", 74.160, 384.120], ["M9", 79.760, 384.120],
  ["M9", 85.360, 384.120], ["M9", 135.760, 384.120], ["M9", 141.360, 384.120], ["M9", 146.960, 384.120],
  ["M9", 46.160, 402.120], ["M9", 51.760, 402.120], ["M9", 57.203, 402.120], ["M9", 102.504, 402.120],
  ["M9", 107.760, 402.120], ["M9", 113.360, 402.120], ["M9", 46.160, 406.120], ["M9", 51.760, 406.120],
  ["M9", 57.203, 406.120], ["M9", 102.504, 406.120], ["M9", 107.760, 406.120], ["M9", 113.360, 406.120],
  ["M9", 46.160, 410.120], ["M9", 51.760, 410.120], ["M9", 57.203, 410.120], ["M9", 102.504, 410.120],
  ["M9", 107.760, 410.120], ["M9", 113.360, 410.120], ["M9", 46.160, 414.120], ["M9", 51.760, 414.120],
  ["M9", 57.203, 414.120], ["M9", 102.504, 414.120], ["M9", 107.760, 414.120], ["M9", 113.360, 414.120],
  ["M9", 12.704, 432.120], ["M9", 18.160, 432.120], ["M9", 23.760, 432.120], ["M9", 74.160, 432.120],
  ["M9", 79.760, 432.120], ["M9", 85.360, 432.120], ["M9", 135.760, 432.120], ["M9", 141.360, 432.120],
  ["M9", 146.960, 432.120], ["M9", 12.704, 436.120], ["M9", 18.160, 436.120], ["M9", 23.760, 436.120],
  ["M9", 74.160, 436.120], ["M9", 79.760, 436.120], ["M9", 85.360, 436.120], ["M9", 135.760, 436.120],
  ["M9", 141.360, 436.120], ["M9", 146.960, 436.120], ["M9", 12.704, 440.120], ["M9", 18.160, 440.120],
  ["M9", 23.760, 440.120], ["M9", 74.160, 440.120], ["M9", 79.760, 440.120], ["M9", 85.360, 440.120],
  ["M9", 135.760, 440.120], ["M9", 141.360, 440.120], ["M9", 146.960, 440.120], ["M9", 12.704, 444.120],
  ["M9", 18.160, 444.120], ["M9", 23.760, 444.120], ["M9", 74.160, 444.120], ["M9", 79.760, 444.120],
  ["M9", 85.360, 444.120], ["M9", 135.760, 444.120], ["M9", 141.360, 444.120], ["M9", 146.960, 444.120],
  ["M9", 46.160, 462.120], ["M9", 51.760, 462.120], ["M9", 57.203, 462.120], ["M9", 102.504, 462.120],
  ["M9", 107.760, 462.120], ["M9", 113.360, 462.120], ["M9", 46.160, 466.120], ["M9", 51.760, 466.120],
  ["M9", 57.203, 466.120], ["M9", 102.504, 466.120], ["M9", 107.760, 466.120], ["M9", 113.360, 466.120],
  ["M9", 46.160, 470.120], ["M9", 51.760, 470.120], ["M9", 57.203, 470.120], ["M9", 102.504, 470.120],
  ["M9", 107.760, 470.120], ["M9", 113.360, 470.120], ["M9", 46.160, 474.120], ["M9", 51.760, 474.120],
  ["M9", 57.203, 474.120], ["M9", 102.504, 474.120], ["M9", 107.760, 474.120], ["M9", 113.360, 474.120],
  ["M9", 12.704, 492.120], ["M9", 18.160, 492.120], ["M9", 23.760, 492.120], ["M9", 74.160, 492.120],
  ["M9", 79.760, 492.120], ["M9", 85.360, 492.120], ["M9", 135.760, 492.120], ["M9", 141.360, 492.120],
  ["M9", 146.960, 492.120], ["M9", 12.704, 496.120], ["M9", 18.160, 496.120], ["M9", 23.760, 496.120],
  ["M9", 74.160, 496.120], ["M9", 79.760, 496.120], ["M9", 85.360, 496.120], ["M9", 135.760, 496.120],
  ["M9", 141.360, 496.120], ["M9", 146.960, 496.120], ["M9", 12.704, 500.120], ["M9", 18.160, 500.120],
  ["M9", 23.760, 500.120], ["M9", 74.160, 500.120], ["M9", 79.760, 500.120], ["M9", 85.360, 500.120],
  ["M9", 135.760, 500.120], ["M9", 141.360, 500.120], ["M9", 146.960, 500.120], ["M9", 12.704, 504.120],
  ["M9", 18.160, 504.120], ["M9", 23.760, 504.120], ["M9", 74.160, 504.120], ["M9", 79.760, 504.120],
  ["M9", 85.360, 504.120], ["M9", 135.760, 504.120], ["M9", 141.360, 504.120], ["M9", 146.960, 504.120],
]
sources.VSS = [
  ["M9", 43.360, 12.120], ["M9", 48.960, 12.120], ["M9", 54.560, 12.120], ["M9", 104.960, 12.120],
  ["M9", 110.560, 12.120], ["M9", 116.160, 12.120], ["M9", 43.360, 16.120], ["M9", 48.960, 16.120],
  ["M9", 54.560, 16.120], ["M9", 104.960, 16.120], ["M9", 110.560, 16.120], ["M9", 116.160, 16.120],
  ["M9", 43.360, 20.120], ["M9", 48.960, 20.120], ["M9", 54.560, 20.120], ["M9", 104.960, 20.120],
  ["M9", 110.560, 20.120], ["M9", 116.160, 20.120], ["M9", 43.360, 24.120], ["M9", 48.960, 24.120],
  ["M9", 54.560, 24.120], ["M9", 104.960, 24.120], ["M9", 110.560, 24.120], ["M9", 116.160, 24.120],
  ["M9", 15.360, 42.120], ["M9", 20.960, 42.120], ["M9", 26.560, 42.120], ["M9", 72.103, 42.120],
  ["M9", 76.960, 42.120], ["M9", 82.560, 42.120], ["M9", 87.603, 42.120], ["M9", 132.960, 42.120],
  ["M9", 138.560, 42.120], ["M9", 144.160, 42.120], ["M9", 15.360, 46.120], ["M9", 20.960, 46.120],
  ["M9", 26.560, 46.120], ["M9", 72.103, 46.120], ["M9", 76.960, 46.120], ["M9", 82.560, 46.120],
  ["M9", 87.603, 46.120], ["M9", 132.960, 46.120], ["M9", 138.560, 46.120], ["M9", 144.160, 46.120],
  ["M9", 15.360, 50.120], ["M9", 20.960, 50.120], ["M9", 26.560, 50.120], ["M9", 72.103, 50.120],
  ["M9", 76.960, 50.120], ["M9", 82.560, 50.120], ["M9", 87.603, 50.120], ["M9", 132.960, 50.120],
  ["M9", 138.560, 50.120], ["M9", 144.160, 50.120], ["M9", 15.360, 54.120], ["M9", 20.960, 54.120],
  ["M9", 26.560, 54.120], ["M9", 72.103, 54.120], ["M9", 76.960, 54.120], ["M9", 82.560, 54.120],
  ["M9", 87.603, 54.120], ["M9", 132.960, 54.120], ["M9", 138.560, 54.120], ["M9", 144.160, 54.120],
  ["M9", 43.360, 72.120], ["M9", 48.960, 72.120], ["M9", 54.560, 72.120], ["M9", 104.960, 72.120],
  ["M9", 110.560, 72.120], ["M9", 116.160, 72.120], ["M9", 43.360, 76.120], ["M9", 48.960, 76.120],
  ["M9", 54.560, 76.120], ["M9", 104.960, 76.120], ["M9", 110.560, 76.120], ["M9", 116.160, 76.120],
  ["M9", 43.360, 80.120], ["M9", 48.960, 80.120], ["M9", 54.560, 80.120], ["M9", 104.960, 80.120],
  ["M9", 110.560, 80.120], ["M9", 116.160, 80.120], ["M9", 43.360, 84.120], ["M9", 48.960, 84.120],
  ["M9", 54.560, 84.120], ["M9", 104.960, 84.120], ["M9", 110.560, 84.120], ["M9", 116.160, 84.120],
  ["M9", 15.360, 102.120], ["M9", 20.960, 102.120], ["M9", 26.560, 102.120], ["M9", 72.103, 102.120],
  ["M9", 76.960, 102.120], ["M9", 82.560, 102.120], ["M9", 87.603, 102.120], ["M9", 132.960, 102.120],
  ["M9", 138.560, 102.120], ["M9", 144.160, 102.120], ["M9", 15.360, 106.120], ["M9", 20.960, 106.120],
  ["M9", 26.560, 106.120], ["M9", 72.103, 106.120], ["M9", 76.960, 106.120], ["M9", 82.560, 106.120],
  ["M9", 87.603, 106.120], ["M9", 132.960, 106.120], ["M9", 138.560, 106.120], ["M9", 144.160, 106.120],
  ["M9", 15.360, 110.120], ["M9", 20.960, 110.120], ["M9", 26.560, 110.120], ["M9", 72.103, 110.120],
  ["M9", 76.960, 110.120], ["M9", 82.560, 110.120], ["M9", 87.603, 110.120], ["M9", 132.960, 110.120],
  ["M9", 138.560, 110.120], ["M9", 144.160, 110.120], ["M9", 15.360, 114.120], ["M9", 20.960, 114.120],
  ["M9", 26.560, 114.120], ["M9", 72.103, 114.120], ["M9", 76.960, 114.120], ["M9", 82.560, 114.120],
  ["M9", 87.603, 114.120], ["M9", 132.960, 114.120], ["M9", 138.560, 114.120], ["M9", 144.160, 114.120],
  ["M9", 43.360, 132.120], ["M9", 48.960, 132.120], ["M9", 54.560, 132.120], ["M9", 104.960, 132.120],
  ["M9", 110.560, 132.120], ["M9", 116.160, 132.120], ["M9", 43.360, 136.120], ["M9", 48.960, 136.120],
  ["M9", 54.560, 136.120], ["M9", 104.960, 136.120], ["M9", 110.560, 136.120], ["M9", 116.160, 136.120],
  ["M9", 43.360, 140.120], ["M9", 48.960, 140.120], ["M9", 54.560, 140.120], ["M9", 104.960, 140.120],
  ["M9", 110.560, 140.120], ["M9", 116.160, 140.120], ["M9", 43.360, 144.120], ["M9", 48.960, 144.120],
  ["M9", 54.560, 144.120], ["M9", 104.960, 144.120], ["M9", 110.560, 144.120], ["M9", 116.160, 144.120],
  ["M9", 15.360, 162.120], ["M9", 20.960, 162.120], ["M9", 26.560, 162.120], ["M9", 72.103, 162.120],
  ["M9", 76.960, 162.120], ["M9", 82.560, 162.120], ["M9", 87.603, 162.120], ["M9", 132.960, 162.120],
  ["M9", 138.560, 162.120], ["M9", 144.160, 162.120], ["M9", 15.360, 166.120], ["M9", 20.960, 166.120],
  ["M9", 26.560, 166.120], ["M9", 72.103, 166.120], ["M9", 76.960, 166.120], ["M9", 82.560, 166.120],
  ["M9", 87.603, 166.120], ["M9", 132.960, 166.120], ["M9", 138.560, 166.120], ["M9", 144.160, 166.120],
  ["M9", 15.360, 170.120], ["M9", 20.960, 170.120], ["M9", 26.560, 170.120], ["M9", 72.103, 170.120],
  ["M9", 76.960, 170.120], ["M9", 82.560, 170.120], ["M9", 87.603, 170.120], ["M9", 132.960, 170.120],
  ["M9", 138.560, 170.120], ["M9", 144.160, 170.120], ["M9", 15.360, 174.120], ["M9", 20.960, 174.120],
  ["M9", 26.560, 174.120], ["M9", 72.103, 174.120], ["M9", 76.960, 174.120], ["M9", 82.560, 174.120],
  ["M9", 87.603, 174.120], ["M9", 132.960, 174.120], ["M9", 138.560, 174.120], ["M9", 144.160, 174.120],
  ["M9", 43.360, 192.120], ["M9", 48.960, 192.120], ["M9", 54.560, 192.120], ["M9", 104.960, 192.120],
  ["M9", 110.560, 192.120], ["M9", 116.160, 192.120], ["M9", 43.360, 196.120], ["M9", 48.960, 196.120],
  ["M9", 54.560, 196.120], ["M9", 104.960, 196.120], ["M9", 110.560, 196.120], ["M9", 116.160, 196.120],
  ["M9", 43.360, 200.120], ["M9", 48.960, 200.120], ["M9", 54.560, 200.120], ["M9", 104.960, 200.120],
  ["M9", 110.560, 200.120], ["M9", 116.160, 200.120], ["M9", 43.360, 204.120], ["M9", 48.960, 204.120],
  ["M9", 54.560, 204.120], ["M9", 104.960, 204.120], ["M9", 110.560, 204.120], ["M9", 116.160, 204.120],
  ["M9", 15.360, 222.120], ["M9", 20.960, 222.120], ["M9", 26.560, 222.120], ["M9", 72.103, 222.120],
  ["M9", 76.960, 222.120], ["M9", 82.560, 222.120], ["M9", 87.603, 222.120], ["M9", 132.960, 222.120],
  ["M9", 138.560, 222.120], ["M9", 144.160, 222.120], ["M9", 15.360, 226.120], ["M9", 20.960, 226.120],
  ["M9", 26.560, 226.120], ["M9", 72.103, 226.120], ["M9", 76.960, 226.120], ["M9", 82.560, 226.120],
  ["M9", 87.603, 226.120], ["M9", 132.960, 226.120], ["M9", 138.560, 226.120], ["M9", 144.160, 226.120],
  ["M9", 15.360, 230.120], ["M9", 20.960, 230.120], ["M9", 26.560, 230.120], ["M9", 72.103, 230.120],
  ["M9", 76.960, 230.120], ["M9", 82.560, 230.120], ["M9", 87.603, 230.120], ["M9", 132.960, 230.120],
  ["M9", 138.560, 230.120], ["M9", 144.160, 230.120], ["M9", 15.360, 234.120], ["M9", 20.960, 234.120],
  ["M9", 26.560, 234.120], ["M9", 72.103, 234.120], ["M9", 76.960, 234.120], ["M9", 82.560, 234.120],
  ["M9", 87.603, 234.120], ["M9", 132.960, 234.120], ["M9", 138.560, 234.120], ["M9", 144.160, 234.120],
  ["M9", 43.360, 252.120], ["M9", 48.960, 252.120], ["M9", 54.560, 252.120], ["M9", 104.960, 252.120],
  ["M9", 110.560, 252.120], ["M9", 116.160, 252.120], ["M9", 43.360, 256.120], ["M9", 48.960, 256.120],
  ["M9", 54.560, 256.120], ["M9", 104.960, 256.120], ["M9", 110.560, 256.120], ["M9", 116.160, 256.120],
  ["M9", 43.360, 260.120], ["M9", 48.960, 260.120], ["M9", 54.560, 260.120], ["M9", 104.960, 260.120],
  ["M9", 110.560, 260.120], ["M9", 116.160, 260.120], ["M9", 43.360, 264.120], ["M9", 48.960, 264.120],
  ["M9", 54.560, 264.120], ["M9", 104.960, 264.120], ["M9", 110.560, 264.120], ["M9", 116.160, 264.120],
  ["M9", 15.360, 282.120], ["M9", 20.960, 282.120], ["M9", 26.560, 282.120], ["M9", 72.103, 282.120],
  ["M9", 76.960, 282.120], ["M9", 82.560, 282.120], ["M9", 87.603, 282.120], ["M9", 132.960, 282.120],
  ["M9", 138.560, 282.120], ["M9", 144.160, 282.120], ["M9", 15.360, 286.120], ["M9", 20.960, 286.120],
  ["M9", 26.560, 286.120], ["M9", 72.103, 286.120], ["M9", 76.960, 286.120], ["M9", 82.560, 286.120],
  ["M9", 87.603, 286.120], ["M9", 132.960, 286.120], ["M9", 138.560, 286.120], ["M9", 144.160, 286.120],
  ["M9", 15.360, 290.120], ["M9", 20.960, 290.120], ["M9", 26.560, 290.120], ["M9", 72.103, 290.120],
  ["M9", 76.960, 290.120], ["M9", 82.560, 290.120], ["M9", 87.603, 290.120], ["M9", 132.960, 290.120],
  ["M9", 138.560, 290.120], ["M9", 144.160, 290.120], ["M9", 15.360, 294.120], ["M9", 20.960, 294.120],
  ["M9", 26.560, 294.120], ["M9", 72.103, 294.120], ["M9", 76.960, 294.120], ["M9", 82.560, 294.120],
  ["M9", 87.603, 294.120], ["M9", 132.960, 294.120], ["M9", 138.560, 294.120], ["M9", 144.160, 294.120],
  ["M9", 43.360, 312.120], ["M9", 48.960, 312.120], ["M9", 54.560, 312.120], ["M9", 104.960, 312.120],
  ["M9", 110.560, 312.120], ["M9", 116.160, 312.120], ["M9", 43.360, 316.120], ["M9", 48.960, 316.120],
  ["M9", 54.560, 316.120], ["M9", 104.960, 316.120], ["M9", 110.560, 316.120], ["M9", 116.160, 316.120],
  ["M9", 43.360, 320.120], ["M9", 48.960, 320.120], ["M9", 54.560, 320.120], ["M9", 104.960, 320.120],
  ["M9", 110.560, 320.120], ["M9", 116.160, 320.120], ["M9", 43.360, 324.120], ["M9", 48.960, 324.120],
  ["M9", 54.560, 324.120], ["M9", 104.960, 324.120], ["M9", 110.560, 324.120], ["M9", 116.160, 324.120],
  ["M9", 15.360, 342.120], ["M9", 20.960, 342.120], ["M9", 26.560, 342.120], ["M9", 72.103, 342.120],
  ["M9", 76.960, 342.120], ["M9", 82.560, 342.120], ["M9", 87.603, 342.120], ["M9", 132.960, 342.120],
  ["M9", 138.560, 342.120], ["M9", 144.160, 342.120], ["M9", 15.360, 346.120], ["M9", 20.960, 346.120],
  ["M9", 26.560, 346.120], ["M9", 72.103, 346.120], ["M9", 76.960, 346.120], ["M9", 82.560, 346.120],
  ["M9", 87.603, 346.120], ["M9", 132.960, 346.120], ["M9", 138.560, 346.120], ["M9", 144.160, 346.120],
  ["M9", 15.360, 350.120], ["M9", 20.960, 350.120], ["M9", 26.560, 350.120], ["M9", 72.103, 350.120],
  ["M9", 76.960, 350.120], ["M9", 82.560, 350.120], ["M9", 87.603, 350.120], ["M9", 132.960, 350.120],
  ["M9", 138.560, 350.120], ["M9", 144.160, 350.120], ["M9", 15.360, 354.120], ["M9", 20.960, 354.120],
  ["M9", 26.560, 354.120], ["M9", 72.103, 354.120], ["M9", 76.960, 354.120], ["M9", 82.560, 354.120],
  ["M9", 87.603, 354.120], ["M9", 132.960, 354.120], ["M9", 138.560, 354.120], ["M9", 144.160, 354.120],
  ["M9", 43.360, 372.120], ["M9", 48.960, 372.120], ["M9", 54.560, 372.120], ["M9", 104.960, 372.120],
  ["M9", 110.560, 372.120], ["M9", 116.160, 372.120], ["M9", 43.360, 376.120], ["M9", 48.960, 376.120],
  ["M9", 54.560, 376.120], ["M9", 104.960, 376.120], ["M9", 110.560, 376.120], ["M9", 116.160, 376.120],
  ["M9", 43.360, 380.120], ["M9", 48.960, 380.120], ["M9", 54.560, 380.120], ["M9", 104.960, 380.120],
  ["M9", 110.560, 380.120], ["M9", 116.160, 380.120], ["M9", 43.360, 384.120], ["M9", 48.960, 384.120],
  ["M9", 54.560, 384.120], ["M9", 104.960, 384.120], ["M9", 110.560, 384.120], ["M9", 116.160, 384.120],
  ["M9", 15.360, 402.120], ["M9", 20.960, 402.120], ["M9", 26.560, 402.120], ["M9", 72.103, 402.120],
  ["M9", 76.960, 402.120], ["M9", 82.560, 402.120], ["M9", 87.603, 402.120], ["M9", 132.960, 402.120],
  ["M9", 138.560, 402.120], ["M9", 144.160, 402.120], ["M9", 15.360, 406.120], ["M9", 20.960, 406.120],
  ["M9", 26.560, 406.120], ["M9", 72.103, 406.120], ["M9", 76.960, 406.120], ["M9", 82.560, 406.120],
  ["M9", 87.603, 406.120], ["M9", 132.960, 406.120], ["M9", 138.560, 406.120], ["M9", 144.160, 406.120],
  ["M9", 15.360, 410.120], ["M9", 20.960, 410.120], ["M9", 26.560, 410.120], ["M9", 72.103, 410.120],
  ["M9", 76.960, 410.120], ["M9", 82.560, 410.120], ["M9", 87.603, 410.120], ["M9", 132.960, 410.120],
  ["M9", 138.560, 410.120], ["M9", 144.160, 410.120], ["M9", 15.360, 414.120], ["M9", 20.960, 414.120],
  ["M9", 26.560, 414.120], ["M9", 72.103, 414.120], ["M9", 76.960, 414.120], ["M9", 82.560, 414.120],
  ["M9", 87.603, 414.120], ["M9", 132.960, 414.120], ["M9", 138.560, 414.120], ["M9", 144.160, 414.120],
  ["M9", 43.360, 432.120], ["M9", 48.960, 432.120], ["M9", 54.560, 432.120], ["M9", 104.960, 432.120],
  ["M9", 110.560, 432.120], ["M9", 116.160, 432.120], ["M9", 43.360, 436.120], ["M9", 48.960, 436.120],
  ["M9", 54.560, 436.120], ["M9", 104.960, 436.120], ["M9", 110.560, 436.120], ["M9", 116.160, 436.120],
  ["M9", 43.360, 440.120], ["M9", 48.960, 440.120], ["M9", 54.560, 440.120], ["M9", 104.960, 440.120],
  ["M9", 110.560, 440.120], ["M9", 116.160, 440.120], ["M9", 43.360, 444.120], ["M9", 48.960, 444.120],
  ["M9", 54.560, 444.120], ["M9", 104.960, 444.120], ["M9", 110.560, 444.120], ["M9", 116.160, 444.120],
  ["M9", 15.360, 462.120], ["M9", 20.960, 462.120], ["M9", 26.560, 462.120], ["M9", 72.103, 462.120],
  ["M9", 76.960, 462.120], ["M9", 82.560, 462.120], ["M9", 87.603, 462.120], ["M9", 132.960, 462.120],
  ["M9", 138.560, 462.120], ["M9", 144.160, 462.120], ["M9", 15.360, 466.120], ["M9", 20.960, 466.120],
  ["M9", 26.560, 466.120], ["M9", 72.103, 466.120], ["M9", 76.960, 466.120], ["M9", 82.560, 466.120],
  ["M9", 87.603, 466.120], ["M9", 132.960, 466.120], ["M9", 138.560, 466.120], ["M9", 144.160, 466.120],
  ["M9", 15.360, 470.120], ["M9", 20.960, 470.120], ["M9", 26.560, 470.120], ["M9", 72.103, 470.120],
  ["M9", 76.960, 470.120], ["M9", 82.560, 470.120], ["M9", 87.603, 470.120], ["M9", 132.960, 470.120],
  ["M9", 138.560, 470.120], ["M9", 144.160, 470.120], ["M9", 15.360, 474.120], ["M9", 20.960, 474.120],
  ["M9", 26.560, 474.120], ["M9", 72.103, 474.120], ["M9", 76.960, 474.120], ["M9", 82.560, 474.120],
  ["M9", 87.603, 474.120], ["M9", 132.960, 474.120], ["M9", 138.560, 474.120], ["M9", 144.160, 474.120],
  ["M9", 43.360, 492.120], ["M9", 48.960, 492.120], ["M9", 54.560, 492.120], ["M9", 104.960, 492.120],
  ["M9", 110.560, 492.120], ["M9", 116.160, 492.120], ["M9", 43.360, 496.120], ["M9", 48.960, 496.120],
  ["M9", 54.560, 496.120], ["M9", 104.960, 496.120], ["M9", 110.560, 496.120], ["M9", 116.160, 496.120],
  ["M9", 43.360, 500.120], ["M9", 48.960, 500.120], ["M9", 54.560, 500.120], ["M9", 104.960, 500.120],
  ["M9", 110.560, 500.120], ["M9", 116.160, 500.120], ["M9", 43.360, 504.120], ["M9", 48.960, 504.120],
  ["M9", 54.560, 504.120], ["M9", 104.960, 504.120], ["M9", 110.560, 504.120], ["M9", 116.160, 504.120],
]
# End of the bump sources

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
