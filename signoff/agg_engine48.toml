# ============================================================================
# agg_engine48.toml : sign-off configuration of the 48-slot engine top
# ============================================================================
include = ["signoff/agg_engine48.limits.toml", "signoff/agg_engine_common.toml"]
design  = "designs/agg_engine48.json"
patience = 3

[files]
synth = "build/flow_engine/agg_engine48/synth/agg_engine.v"
def   = "build/flow_engine/agg_engine48/results/asap7/agg_engine48/base/6_final.def"
gds   = "build/flow_engine/agg_engine48/results/asap7/agg_engine48/base/6_final.gds"

# Hand-off views of the routed slice
[[macro]]
name = "agg_slice"
lef  = "build/views/agg_slice48_routed/agg_slice.lef"
gds  = "build/views/agg_slice48_routed/agg_slice.gds"
lib  = { slow = "build/views/agg_slice48_routed/agg_slice_ss.lib", typical = "build/views/agg_slice48_routed/agg_slice_tt.lib", fast = "build/views/agg_slice48_routed/agg_slice_ff.lib" }

# Supply bumps: each bump's 16 um pad joins every M9 strap of its net under
# it along the pad's length, which four points 4 um apart on each strap stand
# for. The points follow the layout's bump pins.
[power]
# Begin of the bump sources, written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 7.580, 6.910], ["M9", 12.560, 6.910], ["M9", 18.160, 6.910], ["M9", 23.080, 6.910],
  ["M9", 68.560, 6.910], ["M9", 74.160, 6.910], ["M9", 79.760, 6.910], ["M9", 130.160, 6.910],
  ["M9", 135.760, 6.910], ["M9", 141.360, 6.910], ["M9", 191.760, 6.910], ["M9", 197.360, 6.910],
  ["M9", 202.680, 6.910], ["M9", 7.580, 10.910], ["M9", 12.560, 10.910], ["M9", 18.160, 10.910],
  ["M9", 23.080, 10.910], ["M9", 68.560, 10.910], ["M9", 74.160, 10.910], ["M9", 79.760, 10.910],
  ["M9", 130.160, 10.910], ["M9", 135.760, 10.910], ["M9", 141.360, 10.910], ["M9", 191.760, 10.910],
  ["M9", 197.360, 10.910], ["M9", 202.680, 10.910], ["M9", 7.580, 14.910], ["M9", 12.560, 14.910],
  ["M9", 18.160, 14.910], ["M9", 23.080, 14.910], ["M9", 68.560, 14.910], ["M9", 74.160, 14.910],
  ["M9", 79.760, 14.910], ["M9", 130.160, 14.910], ["M9", 135.760, 14.910], ["M9", 141.360, 14.910],
  ["M9", 191.760, 14.910], ["M9", 197.360, 14.910], ["M9", 202.680, 14.910], ["M9", 7.580, 18.910],
  ["M9", 12.560, 18.910], ["M9", 18.160, 18.910], ["M9", 23.080, 18.910], ["M9", 68.560, 18.910],
  ["M9", 74.160, 18.910], ["M9", 79.760, 18.910], ["M9", 130.160, 18.910], ["M9", 135.760, 18.910],
  ["M9", 141.360, 18.910], ["M9", 191.760, 18.910], ["M9", 197.360, 18.910], ["M9", 202.680, 18.910],
  ["M9", 40.560, 35.760], ["M9", 46.160, 35.760], ["M9", 51.760, 35.760], ["M9", 97.380, 35.760],
  ["M9", 102.160, 35.760], ["M9", 107.760, 35.760], ["M9", 112.880, 35.760], ["M9", 158.180, 35.760],
  ["M9", 163.760, 35.760], ["M9", 169.360, 35.760], ["M9", 40.560, 39.760], ["M9", 46.160, 39.760],
  ["M9", 51.760, 39.760], ["M9", 97.380, 39.760], ["M9", 102.160, 39.760], ["M9", 107.760, 39.760],
  ["M9", 112.880, 39.760], ["M9", 158.180, 39.760], ["M9", 163.760, 39.760], ["M9", 169.360, 39.760],
  ["M9", 40.560, 43.760], ["M9", 46.160, 43.760], ["M9", 51.760, 43.760], ["M9", 97.380, 43.760],
  ["M9", 102.160, 43.760], ["M9", 107.760, 43.760], ["M9", 112.880, 43.760], ["M9", 158.180, 43.760],
  ["M9", 163.760, 43.760], ["M9", 169.360, 43.760], ["M9", 40.560, 47.760], ["M9", 46.160, 47.760],
  ["M9", 51.760, 47.760], ["M9", 97.380, 47.760], ["M9", 102.160, 47.760], ["M9", 107.760, 47.760],
  ["M9", 112.880, 47.760], ["M9", 158.180, 47.760], ["M9", 163.760, 47.760], ["M9", 169.360, 47.760],
  ["M9", 7.580, 65.760], ["M9", 12.560, 65.760], ["M9", 18.160, 65.760], ["M9", 23.080, 65.760],
  ["M9", 68.560, 65.760], ["M9", 74.160, 65.760], ["M9", 79.760, 65.760], ["M9", 130.160, 65.760],
  ["M9", 135.760, 65.760], ["M9", 141.360, 65.760], ["M9", 191.760, 65.760], ["M9", 197.360, 65.760],
  ["M9", 202.680, 65.760], ["M9", 7.580, 69.760], ["M9", 12.560, 69.760], ["M9", 18.160, 69.760],
  ["M9", 23.080, 69.760], ["M9", 68.560, 69.760], ["M9", 74.160, 69.760], ["M9", 79.760, 69.760],
  ["M9", 130.160, 69.760], ["M9", 135.760, 69.760], ["M9", 141.360, 69.760], ["M9", 191.760, 69.760],
  ["M9", 197.360, 69.760], ["M9", 202.680, 69.760], ["M9", 7.580, 73.760], ["M9", 12.560, 73.760],
  ["M9", 18.160, 73.760], ["M9", 23.080, 73.760], ["M9", 68.560, 73.760], ["M9", 74.160, 73.760],
  ["M9", 79.760, 73.760], ["M9", 130.160, 73.760], ["M9", 135.760, 73.760], ["M9", 141.360, 73.760],
  ["M9", 191.760, 73.760], ["M9", 197.360, 73.760], ["M9", 202.680, 73.760], ["M9", 7.580, 77.760],
  ["M9", 12.560, 77.760], ["M9", 18.160, 77.760], ["M9", 23.080, 77.760], ["M9", 68.560, 77.760],
  ["M9", 74.160, 77.760], ["M9", 79.760, 77.760], ["M9", 130.160, 77.760], ["M9", 135.760, 77.760],
  ["M9", 141.360, 77.760], ["M9", 191.760, 77.760], ["M9", 197.360, 77.760], ["M9", 202.680, 77.760],
  ["M9", 40.560, 95.760], ["M9", 46.160, 95.760], ["M9", 51.760, 95.760], ["M9", 97.380, 95.760],
  ["M9", 102.160, 95.760], ["M9", 107.760, 95.760], ["M9", 112.880, 95.760], ["M9", 158.180, 95.760],
  ["M9", 163.760, 95.760], ["M9", 169.360, 95.760], ["M9", 40.560, 99.760], ["M9", 46.160, 99.760],
  ["M9", 51.760, 99.760], ["M9", 97.380, 99.760], ["M9", 102.160, 99.760], ["M9", 107.760, 99.760],
  ["M9", 112.880, 99.760], ["M9", 158.180, 99.760], ["M9", 163.760, 99.760], ["M9", 169.360, 99.760],
  ["M9", 40.560, 103.760], ["M9", 46.160, 103.760], ["M9", 51.760, 103.760], ["M9", 97.380, 103.760],
  ["M9", 102.160, 103.760], ["M9", 107.760, 103.760], ["M9", 112.880, 103.760], ["M9", 158.180, 103.760],
  ["M9", 163.760, 103.760], ["M9", 169.360, 103.760], ["M9", 40.560, 107.760], ["M9", 46.160, 107.760],
  ["M9", 51.760, 107.760], ["M9", 97.380, 107.760], ["M9", 102.160, 107.760], ["M9", 107.760, 107.760],
  ["M9", 112.880, 107.760], ["M9", 158.180, 107.760], ["M9", 163.760, 107.760], ["M9", 169.360, 107.760],
  ["M9", 7.580, 125.760], ["M9", 12.560, 125.760], ["M9", 18.160, 125.760], ["M9", 23.080, 125.760],
  ["M9", 68.560, 125.760], ["M9", 74.160, 125.760], ["M9", 79.760, 125.760], ["M9", 130.160, 125.760],
  ["M9", 135.760, 125.760], ["M9", 141.360, 125.760], ["M9", 191.760, 125.760], ["M9", 197.360, 125.760],
  ["M9", 202.680, 125.760], ["M9", 7.580, 129.760], ["M9", 12.560, 129.760], ["M9", 18.160, 129.760],
  ["M9", 23.080, 129.760], ["M9", 68.560, 129.760], ["M9", 74.160, 129.760], ["M9", 79.760, 129.760],
  ["M9", 130.160, 129.760], ["M9", 135.760, 129.760], ["M9", 141.360, 129.760], ["M9", 191.760, 129.760],
  ["M9", 197.360, 129.760], ["M9", 202.680, 129.760], ["M9", 7.580, 133.760], ["M9", 12.560, 133.760],
  ["M9", 18.160, 133.760], ["M9", 23.080, 133.760], ["M9", 68.560, 133.760], ["M9", 74.160, 133.760],
  ["M9", 79.760, 133.760], ["M9", 130.160, 133.760], ["M9", 135.760, 133.760], ["M9", 141.360, 133.760],
  ["M9", 191.760, 133.760], ["M9", 197.360, 133.760], ["M9", 202.680, 133.760], ["M9", 7.580, 137.760],
  ["M9", 12.560, 137.760], ["M9", 18.160, 137.760], ["M9", 23.080, 137.760], ["M9", 68.560, 137.760],
  ["M9", 74.160, 137.760], ["M9", 79.760, 137.760], ["M9", 130.160, 137.760], ["M9", 135.760, 137.760],
  ["M9", 141.360, 137.760], ["M9", 191.760, 137.760], ["M9", 197.360, 137.760], ["M9", 202.680, 137.760],
  ["M9", 40.560, 155.760], ["M9", 46.160, 155.760], ["M9", 51.760, 155.760], ["M9", 97.380, 155.760],
  ["M9", 102.160, 155.760], ["M9", 107.760, 155.760], ["M9", 112.880, 155.760], ["M9", 158.180, 155.760],
  ["M9", 163.760, 155.760], ["M9", 169.360, 155.760], ["M9", 40.560, 159.760], ["M9", 46.160, 159.760],
  ["M9", 51.760, 159.760], ["M9", 97.380, 159.760], ["M9", 102.160, 159.760], ["M9", 107.760, 159.760],
  ["M9", 112.880, 159.760], ["M9", 158.180, 159.760], ["M9", 163.760, 159.760], ["M9", 169.360, 159.760],
  ["M9", 40.560, 163.760], ["M9", 46.160, 163.760], ["M9", 51.760, 163.760], ["M9", 97.380, 163.760],
  ["M9", 102.160, 163.760], ["M9", 107.760, 163.760], ["M9", 112.880, 163.760], ["M9", 158.180, 163.760],
  ["M9", 163.760, 163.760], ["M9", 169.360, 163.760], ["M9", 40.560, 167.760], ["M9", 46.160, 167.760],
  ["M9", 51.760, 167.760], ["M9", 97.380, 167.760], ["M9", 102.160, 167.760], ["M9", 107.760, 167.760],
  ["M9", 112.880, 167.760], ["M9", 158.180, 167.760], ["M9", 163.760, 167.760], ["M9", 169.360, 167.760],
  ["M9", 7.580, 185.760], ["M9", 12.560, 185.760], ["M9", 18.160, 185.760], ["M9", 23.080, 185.760],
  ["M9", 68.560, 185.760], ["M9", 74.160, 185.760], ["M9", 79.760, 185.760], ["M9", 130.160, 185.760],
  ["M9", 135.760, 185.760], ["M9", 141.360, 185.760], ["M9", 191.760, 185.760], ["M9", 197.360, 185.760],
  ["M9", 202.680, 185.760], ["M9", 7.580, 189.760], ["M9", 12.560, 189.760], ["M9", 18.160, 189.760],
  ["M9", 23.080, 189.760], ["M9", 68.560, 189.760], ["M9", 74.160, 189.760], ["M9", 79.760, 189.760],
  ["M9", 130.160, 189.760], ["M9", 135.760, 189.760], ["M9", 141.360, 189.760], ["M9", 191.760, 189.760],
  ["M9", 197.360, 189.760], ["M9", 202.680, 189.760], ["M9", 7.580, 193.760], ["M9", 12.560, 193.760],
  ["M9", 18.160, 193.760], ["M9", 23.080, 193.760], ["M9", 68.560, 193.760], ["M9", 74.160, 193.760],
  ["M9", 79.760, 193.760], ["M9", 130.160, 193.760], ["M9", 135.760, 193.760], ["M9", 141.360, 193.760],
  ["M9", 191.760, 193.760], ["M9", 197.360, 193.760], ["M9", 202.680, 193.760], ["M9", 7.580, 197.760],
  ["M9", 12.560, 197.760], ["M9", 18.160, 197.760], ["M9", 23.080, 197.760], ["M9", 68.560, 197.760],
  ["M9", 74.160, 197.760], ["M9", 79.760, 197.760], ["M9", 130.160, 197.760], ["M9", 135.760, 197.760],
  ["M9", 141.360, 197.760], ["M9", 191.760, 197.760], ["M9", 197.360, 197.760], ["M9", 202.680, 197.760],
  ["M9", 40.560, 215.760], ["M9", 46.160, 215.760], ["M9", 51.760, 215.760], ["M9", 97.380, 215.760],
  ["M9", 102.160, 215.760], ["M9", 107.760, 215.760], ["M9", 112.880, 215.760], ["M9", 158.180, 215.760],
  ["M9", 163.760, 215.760], ["M9", 169.360, 215.760], ["M9", 40.560, 219.760], ["M9", 46.160, 219.760],
  ["M9", 51.760, 219.760], ["M9", 97.380, 219.760], ["M9", 102.160, 219.760], ["M9", 107.760, 219.760],
  ["M9", 112.880, 219.760], ["M9", 158.180, 219.760], ["M9", 163.760, 219.760], ["M9", 169.360, 219.760],
  ["M9", 40.560, 223.760], ["M9", 46.160, 223.760], ["M9", 51.760, 223.760], ["M9", 97.380, 223.760],
  ["M9", 102.160, 223.760], ["M9", 107.760, 223.760], ["M9", 112.880, 223.760], ["M9", 158.180, 223.760],
  ["M9", 163.760, 223.760], ["M9", 169.360, 223.760], ["M9", 40.560, 227.760], ["M9", 46.160, 227.760],
  ["M9", 51.760, 227.760], ["M9", 97.380, 227.760], ["M9", 102.160, 227.760], ["M9", 107.760, 227.760],
  ["M9", 112.880, 227.760], ["M9", 158.180, 227.760], ["M9", 163.760, 227.760], ["M9", 169.360, 227.760],
  ["M9", 7.580, 245.760], ["M9", 12.560, 245.760], ["M9", 18.160, 245.760], ["M9", 23.080, 245.760],
  ["M9", 68.560, 245.760], ["M9", 74.160, 245.760], ["M9", 79.760, 245.760], ["M9", 130.160, 245.760],
  ["M9", 135.760, 245.760], ["M9", 141.360, 245.760], ["M9", 191.760, 245.760], ["M9", 197.360, 245.760],
  ["M9", 202.680, 245.760], ["M9", 7.580, 249.760], ["M9", 12.560, 249.760], ["M9", 18.160, 249.760],
  ["M9", 23.080, 249.760], ["M9", 68.560, 249.760], ["M9", 74.160, 249.760], ["M9", 79.760, 249.760],
  ["M9", 130.160, 249.760], ["M9", 135.760, 249.760], ["M9", 141.360, 249.760], ["M9", 191.760, 249.760],
  ["M9", 197.360, 249.760], ["M9", 202.680, 249.760], ["M9", 7.580, 253.760], ["M9", 12.560, 253.760],
  ["M9", 18.160, 253.760], ["M9", 23.080, 253.760], ["M9", 68.560, 253.760], ["M9", 74.160, 253.760],
  ["M9", 79.760, 253.760], ["M9", 130.160, 253.760], ["M9", 135.760, 253.760], ["M9", 141.360, 253.760],
  ["M9", 191.760, 253.760], ["M9", 197.360, 253.760], ["M9", 202.680, 253.760], ["M9", 7.580, 257.760],
  ["M9", 12.560, 257.760], ["M9", 18.160, 257.760], ["M9", 23.080, 257.760], ["M9", 68.560, 257.760],
  ["M9", 74.160, 257.760], ["M9", 79.760, 257.760], ["M9", 130.160, 257.760], ["M9", 135.760, 257.760],
  ["M9", 141.360, 257.760], ["M9", 191.760, 257.760], ["M9", 197.360, 257.760], ["M9", 202.680, 257.760],
  ["M9", 40.560, 275.760], ["M9", 46.160, 275.760], ["M9", 51.760, 275.760], ["M9", 97.380, 275.760],
  ["M9", 102.160, 275.760], ["M9", 107.760, 275.760], ["M9", 112.880, 275.760], ["M9", 158.180, 275.760],
  ["M9", 163.760, 275.760], ["M9", 169.360, 275.760], ["M9", 40.560, 279.760], ["M9", 46.160, 279.760],
  ["M9", 51.760, 279.760], ["M9", 97.380, 279.760], ["M9", 102.160, 279.760], ["M9", 107.760, 279.760],
  ["M9", 112.880, 279.760], ["M9", 158.180, 279.760], ["M9", 163.760, 279.760], ["M9", 169.360, 279.760],
  ["M9", 40.560, 283.760], ["M9", 46.160, 283.760], ["M9", 51.760, 283.760], ["M9", 97.380, 283.760],
  ["M9", 102.160, 283.760], ["M9", 107.760, 283.760], ["M9", 112.880, 283.760], ["M9", 158.180, 283.760],
  ["M9", 163.760, 283.760], ["M9", 169.360, 283.760], ["M9", 40.560, 287.760], ["M9", 46.160, 287.760],
  ["M9", 51.760, 287.760], ["M9", 97.380, 287.760], ["M9", 102.160, 287.760], ["M9", 107.760, 287.760],
  ["M9", 112.880, 287.760], ["M9", 158.180, 287.760], ["M9", 163.760, 287.760], ["M9", 169.360, 287.760],
  ["M9", 7.580, 305.760], ["M9", 12.560, 305.760], ["M9", 18.160, 305.760], ["M9", 23.080, 305.760],
  ["M9", 68.560, 305.760], ["M9", 74.160, 305.760], ["M9", 79.760, 305.760], ["M9", 130.160, 305.760],
  ["M9", 135.760, 305.760], ["M9", 141.360, 305.760], ["M9", 191.760, 305.760], ["M9", 197.360, 305.760],
  ["M9", 202.680, 305.760], ["M9", 7.580, 309.760], ["M9", 12.560, 309.760], ["M9", 18.160, 309.760],
  ["M9", 23.080, 309.760], ["M9", 68.560, 309.760], ["M9", 74.160, 309.760], ["M9", 79.760, 309.760],
  ["M9", 130.160, 309.760], ["M9", 135.760, 309.760], ["M9", 141.360, 309.760], ["M9", 191.760, 309.760],
  ["M9", 197.360, 309.760], ["M9", 202.680, 309.760], ["M9", 7.580, 313.760], ["M9", 12.560, 313.760],
  ["M9", 18.160, 313.760], ["M9", 23.080, 313.760], ["M9", 68.560, 313.760], ["M9", 74.160, 313.760],
  ["M9", 79.760, 313.760], ["M9", 130.160, 313.760], ["M9", 135.760, 313.760], ["M9", 141.360, 313.760],
  ["M9", 191.760, 313.760], ["M9", 197.360, 313.760], ["M9", 202.680, 313.760], ["M9", 7.580, 317.760],
  ["M9", 12.560, 317.760], ["M9", 18.160, 317.760], ["M9", 23.080, 317.760], ["M9", 68.560, 317.760],
  ["M9", 74.160, 317.760], ["M9", 79.760, 317.760], ["M9", 130.160, 317.760], ["M9", 135.760, 317.760],
  ["M9", 141.360, 317.760], ["M9", 191.760, 317.760], ["M9", 197.360, 317.760], ["M9", 202.680, 317.760],
  ["M9", 40.560, 335.760], ["M9", 46.160, 335.760], ["M9", 51.760, 335.760], ["M9", 97.380, 335.760],
  ["M9", 102.160, 335.760], ["M9", 107.760, 335.760], ["M9", 112.880, 335.760], ["M9", 158.180, 335.760],
  ["M9", 163.760, 335.760], ["M9", 169.360, 335.760], ["M9", 40.560, 339.760], ["M9", 46.160, 339.760],
  ["M9", 51.760, 339.760], ["M9", 97.380, 339.760], ["M9", 102.160, 339.760], ["M9", 107.760, 339.760],
  ["M9", 112.880, 339.760], ["M9", 158.180, 339.760], ["M9", 163.760, 339.760], ["M9", 169.360, 339.760],
  ["M9", 40.560, 343.760], ["M9", 46.160, 343.760], ["M9", 51.760, 343.760], ["M9", 97.380, 343.760],
  ["M9", 102.160, 343.760], ["M9", 107.760, 343.760], ["M9", 112.880, 343.760], ["M9", 158.180, 343.760],
  ["M9", 163.760, 343.760], ["M9", 169.360, 343.760], ["M9", 40.560, 347.760], ["M9", 46.160, 347.760],
  ["M9", 51.760, 347.760], ["M9", 97.380, 347.760], ["M9", 102.160, 347.760], ["M9", 107.760, 347.760],
  ["M9", 112.880, 347.760], ["M9", 158.180, 347.760], ["M9", 163.760, 347.760], ["M9", 169.360, 347.760],
  ["M9", 7.580, 365.760], ["M9", 12.560, 365.760], ["M9", 18.160, 365.760], ["M9", 23.080, 365.760],
  ["M9", 68.560, 365.760], ["M9", 74.160, 365.760], ["M9", 79.760, 365.760], ["M9", 130.160, 365.760],
  ["M9", 135.760, 365.760], ["M9", 141.360, 365.760], ["M9", 191.760, 365.760], ["M9", 197.360, 365.760],
  ["M9", 202.680, 365.760], ["M9", 7.580, 369.760], ["M9", 12.560, 369.760], ["M9", 18.160, 369.760],
  ["M9", 23.080, 369.760], ["M9", 68.560, 369.760], ["M9", 74.160, 369.760], ["M9", 79.760, 369.760],
  ["M9", 130.160, 369.760], ["M9", 135.760, 369.760], ["M9", 141.360, 369.760], ["M9", 191.760, 369.760],
  ["M9", 197.360, 369.760], ["M9", 202.680, 369.760], ["M9", 7.580, 373.760], ["M9", 12.560, 373.760],
  ["M9", 18.160, 373.760], ["M9", 23.080, 373.760], ["M9", 68.560, 373.760], ["M9", 74.160, 373.760],
  ["M9", 79.760, 373.760], ["M9", 130.160, 373.760], ["M9", 135.760, 373.760], ["M9", 141.360, 373.760],
  ["M9", 191.760, 373.760], ["M9", 197.360, 373.760], ["M9", 202.680, 373.760], ["M9", 7.580, 377.760],
  ["M9", 12.560, 377.760], ["M9", 18.160, 377.760], ["M9", 23.080, 377.760], ["M9", 68.560, 377.760],
  ["M9", 74.160, 377.760], ["M9", 79.760, 377.760], ["M9", 130.160, 377.760], ["M9", 135.760, 377.760],
  ["M9", 141.360, 377.760], ["M9", 191.760, 377.760], ["M9", 197.360, 377.760], ["M9", 202.680, 377.760],
  ["M9", 40.560, 395.760], ["M9", 46.160, 395.760], ["M9", 51.760, 395.760], ["M9", 97.380, 395.760],
  ["M9", 102.160, 395.760], ["M9", 107.760, 395.760], ["M9", 112.880, 395.760], ["M9", 158.180, 395.760],
  ["M9", 163.760, 395.760], ["M9", 169.360, 395.760], ["M9", 40.560, 399.760], ["M9", 46.160, 399.760],
  ["M9", 51.760, 399.760], ["M9", 97.380, 399.760], ["M9", 102.160, 399.760], ["M9", 107.760, 399.760],
  ["M9", 112.880, 399.760], ["M9", 158.180, 399.760], ["M9", 163.760, 399.760], ["M9", 169.360, 399.760],
  ["M9", 40.560, 403.760], ["M9", 46.160, 403.760], ["M9", 51.760, 403.760], ["M9", 97.380, 403.760],
  ["M9", 102.160, 403.760], ["M9", 107.760, 403.760], ["M9", 112.880, 403.760], ["M9", 158.180, 403.760],
  ["M9", 163.760, 403.760], ["M9", 169.360, 403.760], ["M9", 40.560, 407.760], ["M9", 46.160, 407.760],
  ["M9", 51.760, 407.760], ["M9", 97.380, 407.760], ["M9", 102.160, 407.760], ["M9", 107.760, 407.760],
  ["M9", 112.880, 407.760], ["M9", 158.180, 407.760], ["M9", 163.760, 407.760], ["M9", 169.360, 407.760],
  ["M9", 7.580, 425.760], ["M9", 12.560, 425.760], ["M9", 18.160, 425.760], ["M9", 23.080, 425.760],
  ["M9", 68.560, 425.760], ["M9", 74.160, 425.760], ["M9", 79.760, 425.760], ["M9", 130.160, 425.760],
  ["M9", 135.760, 425.760], ["M9", 141.360, 425.760], ["M9", 191.760, 425.760], ["M9", 197.360, 425.760],
  ["M9", 202.680, 425.760], ["M9", 7.580, 429.760], ["M9", 12.560, 429.760], ["M9", 18.160, 429.760],
  ["M9", 23.080, 429.760], ["M9", 68.560, 429.760], ["M9", 74.160, 429.760], ["M9", 79.760, 429.760],
  ["M9", 130.160, 429.760], ["M9", 135.760, 429.760], ["M9", 141.360, 429.760], ["M9", 191.760, 429.760],
  ["M9", 197.360, 429.760], ["M9", 202.680, 429.760], ["M9", 7.580, 433.760], ["M9", 12.560, 433.760],
  ["M9", 18.160, 433.760], ["M9", 23.080, 433.760], ["M9", 68.560, 433.760], ["M9", 74.160, 433.760],
  ["M9", 79.760, 433.760], ["M9", 130.160, 433.760], ["M9", 135.760, 433.760], ["M9", 141.360, 433.760],
  ["M9", 191.760, 433.760], ["M9", 197.360, 433.760], ["M9", 202.680, 433.760], ["M9", 7.580, 437.760],
  ["M9", 12.560, 437.760], ["M9", 18.160, 437.760], ["M9", 23.080, 437.760], ["M9", 68.560, 437.760],
  ["M9", 74.160, 437.760], ["M9", 79.760, 437.760], ["M9", 130.160, 437.760], ["M9", 135.760, 437.760],
  ["M9", 141.360, 437.760], ["M9", 191.760, 437.760], ["M9", 197.360, 437.760], ["M9", 202.680, 437.760],
  ["M9", 40.560, 455.760], ["M9", 46.160, 455.760], ["M9", 51.760, 455.760], ["M9", 97.380, 455.760],
  ["M9", 102.160, 455.760], ["M9", 107.760, 455.760], ["M9", 112.880, 455.760], ["M9", 158.180, 455.760],
  ["M9", 163.760, 455.760], ["M9", 169.360, 455.760], ["M9", 40.560, 459.760], ["M9", 46.160, 459.760],
  ["M9", 51.760, 459.760], ["M9", 97.380, 459.760], ["M9", 102.160, 459.760], ["M9", 107.760, 459.760],
  ["M9", 112.880, 459.760], ["M9", 158.180, 459.760], ["M9", 163.760, 459.760], ["M9", 169.360, 459.760],
  ["M9", 40.560, 463.760], ["M9", 46.160, 463.760], ["M9", 51.760, 463.760], ["M9", 97.380, 463.760],
  ["M9", 102.160, 463.760], ["M9", 107.760, 463.760], ["M9", 112.880, 463.760], ["M9", 158.180, 463.760],
  ["M9", 163.760, 463.760], ["M9", 169.360, 463.760], ["M9", 40.560, 467.760], ["M9", 46.160, 467.760],
  ["M9", 51.760, 467.760], ["M9", 97.380, 467.760], ["M9", 102.160, 467.760], ["M9", 107.760, 467.760],
  ["M9", 112.880, 467.760], ["M9", 158.180, 467.760], ["M9", 163.760, 467.760], ["M9", 169.360, 467.760],
  ["M9", 7.580, 485.760], ["M9", 12.560, 485.760], ["M9", 18.160, 485.760], ["M9", 23.080, 485.760],
  ["M9", 68.560, 485.760], ["M9", 74.160, 485.760], ["M9", 79.760, 485.760], ["M9", 130.160, 485.760],
  ["M9", 135.760, 485.760], ["M9", 141.360, 485.760], ["M9", 191.760, 485.760], ["M9", 197.360, 485.760],
  ["M9", 202.680, 485.760], ["M9", 7.580, 489.760], ["M9", 12.560, 489.760], ["M9", 18.160, 489.760],
  ["M9", 23.080, 489.760], ["M9", 68.560, 489.760], ["M9", 74.160, 489.760], ["M9", 79.760, 489.760],
  ["M9", 130.160, 489.760], ["M9", 135.760, 489.760], ["M9", 141.360, 489.760], ["M9", 191.760, 489.760],
  ["M9", 197.360, 489.760], ["M9", 202.680, 489.760], ["M9", 7.580, 493.760], ["M9", 12.560, 493.760],
  ["M9", 18.160, 493.760], ["M9", 23.080, 493.760], ["M9", 68.560, 493.760], ["M9", 74.160, 493.760],
  ["M9", 79.760, 493.760], ["M9", 130.160, 493.760], ["M9", 135.760, 493.760], ["M9", 141.360, 493.760],
  ["M9", 191.760, 493.760], ["M9", 197.360, 493.760], ["M9", 202.680, 493.760], ["M9", 7.580, 497.760],
  ["M9", 12.560, 497.760], ["M9", 18.160, 497.760], ["M9", 23.080, 497.760], ["M9", 68.560, 497.760],
  ["M9", 74.160, 497.760], ["M9", 79.760, 497.760], ["M9", 130.160, 497.760], ["M9", 135.760, 497.760],
  ["M9", 141.360, 497.760], ["M9", 191.760, 497.760], ["M9", 197.360, 497.760], ["M9", 202.680, 497.760],
  ["M9", 40.560, 515.210], ["M9", 46.160, 515.210], ["M9", 51.760, 515.210], ["M9", 97.380, 515.210],
  ["M9", 102.160, 515.210], ["M9", 107.760, 515.210], ["M9", 112.880, 515.210], ["M9", 158.180, 515.210],
  ["M9", 163.760, 515.210], ["M9", 169.360, 515.210], ["M9", 40.560, 519.210], ["M9", 46.160, 519.210],
  ["M9", 51.760, 519.210], ["M9", 97.380, 519.210], ["M9", 102.160, 519.210], ["M9", 107.760, 519.210],
  ["M9", 112.880, 519.210], ["M9", 158.180, 519.210], ["M9", 163.760, 519.210], ["M9", 169.360, 519.210],
  ["M9", 40.560, 523.210], ["M9", 46.160, 523.210], ["M9", 51.760, 523.210], ["M9", 97.380, 523.210],
  ["M9", 102.160, 523.210], ["M9", 107.760, 523.210], ["M9", 112.880, 523.210], ["M9", 158.180, 523.210],
  ["M9", 163.760, 523.210], ["M9", 169.360, 523.210], ["M9", 40.560, 527.210], ["M9", 46.160, 527.210],
  ["M9", 51.760, 527.210], ["M9", 97.380, 527.210], ["M9", 102.160, 527.210], ["M9", 107.760, 527.210],
  ["M9", 112.880, 527.210], ["M9", 158.180, 527.210], ["M9", 163.760, 527.210], ["M9", 169.360, 527.210],
]
sources.VSS = [
  ["M9", 37.980, 5.760], ["M9", 43.360, 5.760], ["M9", 48.960, 5.760], ["M9", 99.360, 5.760],
  ["M9", 104.960, 5.760], ["M9", 110.560, 5.760], ["M9", 160.960, 5.760], ["M9", 166.560, 5.760],
  ["M9", 172.160, 5.760], ["M9", 37.980, 9.760], ["M9", 43.360, 9.760], ["M9", 48.960, 9.760],
  ["M9", 99.360, 9.760], ["M9", 104.960, 9.760], ["M9", 110.560, 9.760], ["M9", 160.960, 9.760],
  ["M9", 166.560, 9.760], ["M9", 172.160, 9.760], ["M9", 37.980, 13.760], ["M9", 43.360, 13.760],
  ["M9", 48.960, 13.760], ["M9", 99.360, 13.760], ["M9", 104.960, 13.760], ["M9", 110.560, 13.760],
  ["M9", 160.960, 13.760], ["M9", 166.560, 13.760], ["M9", 172.160, 13.760], ["M9", 37.980, 17.760],
  ["M9", 43.360, 17.760], ["M9", 48.960, 17.760], ["M9", 99.360, 17.760], ["M9", 104.960, 17.760],
  ["M9", 110.560, 17.760], ["M9", 160.960, 17.760], ["M9", 166.560, 17.760], ["M9", 172.160, 17.760],
  ["M9", 9.760, 35.760], ["M9", 15.360, 35.760], ["M9", 20.960, 35.760], ["M9", 71.360, 35.760],
  ["M9", 76.960, 35.760], ["M9", 82.480, 35.760], ["M9", 127.780, 35.760], ["M9", 132.960, 35.760],
  ["M9", 138.560, 35.760], ["M9", 143.280, 35.760], ["M9", 188.960, 35.760], ["M9", 194.560, 35.760],
  ["M9", 200.160, 35.760], ["M9", 9.760, 39.760], ["M9", 15.360, 39.760], ["M9", 20.960, 39.760],
  ["M9", 71.360, 39.760], ["M9", 76.960, 39.760], ["M9", 82.480, 39.760], ["M9", 127.780, 39.760],
  ["M9", 132.960, 39.760], ["M9", 138.560, 39.760], ["M9", 143.280, 39.760], ["M9", 188.960, 39.760],
  ["M9", 194.560, 39.760], ["M9", 200.160, 39.760], ["M9", 9.760, 43.760], ["M9", 15.360, 43.760],
  ["M9", 20.960, 43.760], ["M9", 71.360, 43.760], ["M9", 76.960, 43.760], ["M9", 82.480, 43.760],
  ["M9", 127.780, 43.760], ["M9", 132.960, 43.760], ["M9", 138.560, 43.760], ["M9", 143.280, 43.760],
  ["M9", 188.960, 43.760], ["M9", 194.560, 43.760], ["M9", 200.160, 43.760], ["M9", 9.760, 47.760],
  ["M9", 15.360, 47.760], ["M9", 20.960, 47.760], ["M9", 71.360, 47.760], ["M9", 76.960, 47.760],
  ["M9", 82.480, 47.760], ["M9", 127.780, 47.760], ["M9", 132.960, 47.760], ["M9", 138.560, 47.760],
  ["M9", 143.280, 47.760], ["M9", 188.960, 47.760], ["M9", 194.560, 47.760], ["M9", 200.160, 47.760],
  ["M9", 37.980, 65.760], ["M9", 43.360, 65.760], ["M9", 48.960, 65.760], ["M9", 99.360, 65.760],
  ["M9", 104.960, 65.760], ["M9", 110.560, 65.760], ["M9", 160.960, 65.760], ["M9", 166.560, 65.760],
  ["M9", 172.160, 65.760], ["M9", 37.980, 69.760], ["M9", 43.360, 69.760], ["M9", 48.960, 69.760],
  ["M9", 99.360, 69.760], ["M9", 104.960, 69.760], ["M9", 110.560, 69.760], ["M9", 160.960, 69.760],
  ["M9", 166.560, 69.760], ["M9", 172.160, 69.760], ["M9", 37.980, 73.760], ["M9", 43.360, 73.760],
  ["M9", 48.960, 73.760], ["M9", 99.360, 73.760], ["M9", 104.960, 73.760], ["M9", 110.560, 73.760],
  ["M9", 160.960, 73.760], ["M9", 166.560, 73.760], ["M9", 172.160, 73.760], ["M9", 37.980, 77.760],
  ["M9", 43.360, 77.760], ["M9", 48.960, 77.760], ["M9", 99.360, 77.760], ["M9", 104.960, 77.760],
  ["M9", 110.560, 77.760], ["M9", 160.960, 77.760], ["M9", 166.560, 77.760], ["M9", 172.160, 77.760],
  ["M9", 9.760, 95.760], ["M9", 15.360, 95.760], ["M9", 20.960, 95.760], ["M9", 71.360, 95.760],
  ["M9", 76.960, 95.760], ["M9", 82.480, 95.760], ["M9", 127.780, 95.760], ["M9", 132.960, 95.760],
  ["M9", 138.560, 95.760], ["M9", 143.280, 95.760], ["M9", 188.960, 95.760], ["M9", 194.560, 95.760],
  ["M9", 200.160, 95.760], ["M9", 9.760, 99.760], ["M9", 15.360, 99.760], ["M9", 20.960, 99.760],
  ["M9", 71.360, 99.760], ["M9", 76.960, 99.760], ["M9", 82.480, 99.760], ["M9", 127.780, 99.760],
  ["M9", 132.960, 99.760], ["M9", 138.560, 99.760], ["M9", 143.280, 99.760], ["M9", 188.960, 99.760],
  ["M9", 194.560, 99.760], ["M9", 200.160, 99.760], ["M9", 9.760, 103.760], ["M9", 15.360, 103.760],
  ["M9", 20.960, 103.760], ["M9", 71.360, 103.760], ["M9", 76.960, 103.760], ["M9", 82.480, 103.760],
  ["M9", 127.780, 103.760], ["M9", 132.960, 103.760], ["M9", 138.560, 103.760], ["M9", 143.280, 103.760],
  ["M9", 188.960, 103.760], ["M9", 194.560, 103.760], ["M9", 200.160, 103.760], ["M9", 9.760, 107.760],
  ["M9", 15.360, 107.760], ["M9", 20.960, 107.760], ["M9", 71.360, 107.760], ["M9", 76.960, 107.760],
  ["M9", 82.480, 107.760], ["M9", 127.780, 107.760], ["M9", 132.960, 107.760], ["M9", 138.560, 107.760],
  ["M9", 143.280, 107.760], ["M9", 188.960, 107.760], ["M9", 194.560, 107.760], ["M9", 200.160, 107.760],
  ["M9", 37.980, 125.760], ["M9", 43.360, 125.760], ["M9", 48.960, 125.760], ["M9", 99.360, 125.760],
  ["M9", 104.960, 125.760], ["M9", 110.560, 125.760], ["M9", 160.960, 125.760], ["M9", 166.560, 125.760],
  ["M9", 172.160, 125.760], ["M9", 37.980, 129.760], ["M9", 43.360, 129.760], ["M9", 48.960, 129.760],
  ["M9", 99.360, 129.760], ["M9", 104.960, 129.760], ["M9", 110.560, 129.760], ["M9", 160.960, 129.760],
  ["M9", 166.560, 129.760], ["M9", 172.160, 129.760], ["M9", 37.980, 133.760], ["M9", 43.360, 133.760],
  ["M9", 48.960, 133.760], ["M9", 99.360, 133.760], ["M9", 104.960, 133.760], ["M9", 110.560, 133.760],
  ["M9", 160.960, 133.760], ["M9", 166.560, 133.760], ["M9", 172.160, 133.760], ["M9", 37.980, 137.760],
  ["M9", 43.360, 137.760], ["M9", 48.960, 137.760], ["M9", 99.360, 137.760], ["M9", 104.960, 137.760],
  ["M9", 110.560, 137.760], ["M9", 160.960, 137.760], ["M9", 166.560, 137.760], ["M9", 172.160, 137.760],
  ["M9", 9.760, 155.760], ["M9", 15.360, 155.760], ["M9", 20.960, 155.760], ["M9", 71.360, 155.760],
  ["M9", 76.960, 155.760], ["M9", 82.480, 155.760], ["M9", 127.780, 155.760], ["M9", 132.960, 155.760],
  ["M9", 138.560, 155.760], ["M9", 143.280, 155.760], ["M9", 188.960, 155.760], ["M9", 194.560, 155.760],
  ["M9", 200.160, 155.760], ["M9", 9.760, 159.760], ["M9", 15.360, 159.760], ["M9", 20.960, 159.760],
  ["M9", 71.360, 159.760], ["M9", 76.960, 159.760], ["M9", 82.480, 159.760], ["M9", 127.780, 159.760],
  ["M9", 132.960, 159.760], ["M9", 138.560, 159.760], ["M9", 143.280, 159.760], ["M9", 188.960, 159.760],
  ["M9", 194.560, 159.760], ["M9", 200.160, 159.760], ["M9", 9.760, 163.760], ["M9", 15.360, 163.760],
  ["M9", 20.960, 163.760], ["M9", 71.360, 163.760], ["M9", 76.960, 163.760], ["M9", 82.480, 163.760],
  ["M9", 127.780, 163.760], ["M9", 132.960, 163.760], ["M9", 138.560, 163.760], ["M9", 143.280, 163.760],
  ["M9", 188.960, 163.760], ["M9", 194.560, 163.760], ["M9", 200.160, 163.760], ["M9", 9.760, 167.760],
  ["M9", 15.360, 167.760], ["M9", 20.960, 167.760], ["M9", 71.360, 167.760], ["M9", 76.960, 167.760],
  ["M9", 82.480, 167.760], ["M9", 127.780, 167.760], ["M9", 132.960, 167.760], ["M9", 138.560, 167.760],
  ["M9", 143.280, 167.760], ["M9", 188.960, 167.760], ["M9", 194.560, 167.760], ["M9", 200.160, 167.760],
  ["M9", 37.980, 185.760], ["M9", 43.360, 185.760], ["M9", 48.960, 185.760], ["M9", 99.360, 185.760],
  ["M9", 104.960, 185.760], ["M9", 110.560, 185.760], ["M9", 160.960, 185.760], ["M9", 166.560, 185.760],
  ["M9", 172.160, 185.760], ["M9", 37.980, 189.760], ["M9", 43.360, 189.760], ["M9", 48.960, 189.760],
  ["M9", 99.360, 189.760], ["M9", 104.960, 189.760], ["M9", 110.560, 189.760], ["M9", 160.960, 189.760],
  ["M9", 166.560, 189.760], ["M9", 172.160, 189.760], ["M9", 37.980, 193.760], ["M9", 43.360, 193.760],
  ["M9", 48.960, 193.760], ["M9", 99.360, 193.760], ["M9", 104.960, 193.760], ["M9", 110.560, 193.760],
  ["M9", 160.960, 193.760], ["M9", 166.560, 193.760], ["M9", 172.160, 193.760], ["M9", 37.980, 197.760],
  ["M9", 43.360, 197.760], ["M9", 48.960, 197.760], ["M9", 99.360, 197.760], ["M9", 104.960, 197.760],
  ["M9", 110.560, 197.760], ["M9", 160.960, 197.760], ["M9", 166.560, 197.760], ["M9", 172.160, 197.760],
  ["M9", 9.760, 215.760], ["M9", 15.360, 215.760], ["M9", 20.960, 215.760], ["M9", 71.360, 215.760],
  ["M9", 76.960, 215.760], ["M9", 82.480, 215.760], ["M9", 127.780, 215.760], ["M9", 132.960, 215.760],
  ["M9", 138.560, 215.760], ["M9", 143.280, 215.760], ["M9", 188.960, 215.760], ["M9", 194.560, 215.760],
  ["M9", 200.160, 215.760], ["M9", 9.760, 219.760], ["M9", 15.360, 219.760], ["M9", 20.960, 219.760],
  ["M9", 71.360, 219.760], ["M9", 76.960, 219.760], ["M9", 82.480, 219.760], ["M9", 127.780, 219.760],
  ["M9", 132.960, 219.760], ["M9", 138.560, 219.760], ["M9", 143.280, 219.760], ["M9", 188.960, 219.760],
  ["M9", 194.560, 219.760], ["M9", 200.160, 219.760], ["M9", 9.760, 223.760], ["M9", 15.360, 223.760],
  ["M9", 20.960, 223.760], ["M9", 71.360, 223.760], ["M9", 76.960, 223.760], ["M9", 82.480, 223.760],
  ["M9", 127.780, 223.760], ["M9", 132.960, 223.760], ["M9", 138.560, 223.760], ["M9", 143.280, 223.760],
  ["M9", 188.960, 223.760], ["M9", 194.560, 223.760], ["M9", 200.160, 223.760], ["M9", 9.760, 227.760],
  ["M9", 15.360, 227.760], ["M9", 20.960, 227.760], ["M9", 71.360, 227.760], ["M9", 76.960, 227.760],
  ["M9", 82.480, 227.760], ["M9", 127.780, 227.760], ["M9", 132.960, 227.760], ["M9", 138.560, 227.760],
  ["M9", 143.280, 227.760], ["M9", 188.960, 227.760], ["M9", 194.560, 227.760], ["M9", 200.160, 227.760],
  ["M9", 37.980, 245.760], ["M9", 43.360, 245.760], ["M9", 48.960, 245.760], ["M9", 99.360, 245.760],
  ["M9", 104.960, 245.760], ["M9", 110.560, 245.760], ["M9", 160.960, 245.760], ["M9", 166.560, 245.760],
  ["M9", 172.160, 245.760], ["M9", 37.980, 249.760], ["M9", 43.360, 249.760], ["M9", 48.960, 249.760],
  ["M9", 99.360, 249.760], ["M9", 104.960, 249.760], ["M9", 110.560, 249.760], ["M9", 160.960, 249.760],
  ["M9", 166.560, 249.760], ["M9", 172.160, 249.760], ["M9", 37.980, 253.760], ["M9", 43.360, 253.760],
  ["M9", 48.960, 253.760], ["M9", 99.360, 253.760], ["M9", 104.960, 253.760], ["M9", 110.560, 253.760],
  ["M9", 160.960, 253.760], ["M9", 166.560, 253.760], ["M9", 172.160, 253.760], ["M9", 37.980, 257.760],
  ["M9", 43.360, 257.760], ["M9", 48.960, 257.760], ["M9", 99.360, 257.760], ["M9", 104.960, 257.760],
  ["M9", 110.560, 257.760], ["M9", 160.960, 257.760], ["M9", 166.560, 257.760], ["M9", 172.160, 257.760],
  ["M9", 9.760, 275.760], ["M9", 15.360, 275.760], ["M9", 20.960, 275.760], ["M9", 71.360, 275.760],
  ["M9", 76.960, 275.760], ["M9", 82.480, 275.760], ["M9", 127.780, 275.760], ["M9", 132.960, 275.760],
  ["M9", 138.560, 275.760], ["M9", 143.280, 275.760], ["M9", 188.960, 275.760], ["M9", 194.560, 275.760],
  ["M9", 200.160, 275.760], ["M9", 9.760, 279.760], ["M9", 15.360, 279.760], ["M9", 20.960, 279.760],
  ["M9", 71.360, 279.760], ["M9", 76.960, 279.760], ["M9", 82.480, 279.760], ["M9", 127.780, 279.760],
  ["M9", 132.960, 279.760], ["M9", 138.560, 279.760], ["M9", 143.280, 279.760], ["M9", 188.960, 279.760],
  ["M9", 194.560, 279.760], ["M9", 200.160, 279.760], ["M9", 9.760, 283.760], ["M9", 15.360, 283.760],
  ["M9", 20.960, 283.760], ["M9", 71.360, 283.760], ["M9", 76.960, 283.760], ["M9", 82.480, 283.760],
  ["M9", 127.780, 283.760], ["M9", 132.960, 283.760], ["M9", 138.560, 283.760], ["M9", 143.280, 283.760],
  ["M9", 188.960, 283.760], ["M9", 194.560, 283.760], ["M9", 200.160, 283.760], ["M9", 9.760, 287.760],
  ["M9", 15.360, 287.760], ["M9", 20.960, 287.760], ["M9", 71.360, 287.760], ["M9", 76.960, 287.760],
  ["M9", 82.480, 287.760], ["M9", 127.780, 287.760], ["M9", 132.960, 287.760], ["M9", 138.560, 287.760],
  ["M9", 143.280, 287.760], ["M9", 188.960, 287.760], ["M9", 194.560, 287.760], ["M9", 200.160, 287.760],
  ["M9", 37.980, 305.760], ["M9", 43.360, 305.760], ["M9", 48.960, 305.760], ["M9", 99.360, 305.760],
  ["M9", 104.960, 305.760], ["M9", 110.560, 305.760], ["M9", 160.960, 305.760], ["M9", 166.560, 305.760],
  ["M9", 172.160, 305.760], ["M9", 37.980, 309.760], ["M9", 43.360, 309.760], ["M9", 48.960, 309.760],
  ["M9", 99.360, 309.760], ["M9", 104.960, 309.760], ["M9", 110.560, 309.760], ["M9", 160.960, 309.760],
  ["M9", 166.560, 309.760], ["M9", 172.160, 309.760], ["M9", 37.980, 313.760], ["M9", 43.360, 313.760],
  ["M9", 48.960, 313.760], ["M9", 99.360, 313.760], ["M9", 104.960, 313.760], ["M9", 110.560, 313.760],
  ["M9", 160.960, 313.760], ["M9", 166.560, 313.760], ["M9", 172.160, 313.760], ["M9", 37.980, 317.760],
  ["M9", 43.360, 317.760], ["M9", 48.960, 317.760], ["M9", 99.360, 317.760], ["M9", 104.960, 317.760],
  ["M9", 110.560, 317.760], ["M9", 160.960, 317.760], ["M9", 166.560, 317.760], ["M9", 172.160, 317.760],
  ["M9", 9.760, 335.760], ["M9", 15.360, 335.760], ["M9", 20.960, 335.760], ["M9", 71.360, 335.760],
  ["M9", 76.960, 335.760], ["M9", 82.480, 335.760], ["M9", 127.780, 335.760], ["M9", 132.960, 335.760],
  ["M9", 138.560, 335.760], ["M9", 143.280, 335.760], ["M9", 188.960, 335.760], ["M9", 194.560, 335.760],
  ["M9", 200.160, 335.760], ["M9", 9.760, 339.760], ["M9", 15.360, 339.760], ["M9", 20.960, 339.760],
  ["M9", 71.360, 339.760], ["M9", 76.960, 339.760], ["M9", 82.480, 339.760], ["M9", 127.780, 339.760],
  ["M9", 132.960, 339.760], ["M9", 138.560, 339.760], ["M9", 143.280, 339.760], ["M9", 188.960, 339.760],
  ["M9", 194.560, 339.760], ["M9", 200.160, 339.760], ["M9", 9.760, 343.760], ["M9", 15.360, 343.760],
  ["M9", 20.960, 343.760], ["M9", 71.360, 343.760], ["M9", 76.960, 343.760], ["M9", 82.480, 343.760],
  ["M9", 127.780, 343.760], ["M9", 132.960, 343.760], ["M9", 138.560, 343.760], ["M9", 143.280, 343.760],
  ["M9", 188.960, 343.760], ["M9", 194.560, 343.760], ["M9", 200.160, 343.760], ["M9", 9.760, 347.760],
  ["M9", 15.360, 347.760], ["M9", 20.960, 347.760], ["M9", 71.360, 347.760], ["M9", 76.960, 347.760],
  ["M9", 82.480, 347.760], ["M9", 127.780, 347.760], ["M9", 132.960, 347.760], ["M9", 138.560, 347.760],
  ["M9", 143.280, 347.760], ["M9", 188.960, 347.760], ["M9", 194.560, 347.760], ["M9", 200.160, 347.760],
  ["M9", 37.980, 365.760], ["M9", 43.360, 365.760], ["M9", 48.960, 365.760], ["M9", 99.360, 365.760],
  ["M9", 104.960, 365.760], ["M9", 110.560, 365.760], ["M9", 160.960, 365.760], ["M9", 166.560, 365.760],
  ["M9", 172.160, 365.760], ["M9", 37.980, 369.760], ["M9", 43.360, 369.760], ["M9", 48.960, 369.760],
  ["M9", 99.360, 369.760], ["M9", 104.960, 369.760], ["M9", 110.560, 369.760], ["M9", 160.960, 369.760],
  ["M9", 166.560, 369.760], ["M9", 172.160, 369.760], ["M9", 37.980, 373.760], ["M9", 43.360, 373.760],
  ["M9", 48.960, 373.760], ["M9", 99.360, 373.760], ["M9", 104.960, 373.760], ["M9", 110.560, 373.760],
  ["M9", 160.960, 373.760], ["M9", 166.560, 373.760], ["M9", 172.160, 373.760], ["M9", 37.980, 377.760],
  ["M9", 43.360, 377.760], ["M9", 48.960, 377.760], ["M9", 99.360, 377.760], ["M9", 104.960, 377.760],
  ["M9", 110.560, 377.760], ["M9", 160.960, 377.760], ["M9", 166.560, 377.760], ["M9", 172.160, 377.760],
  ["M9", 9.760, 395.760], ["M9", 15.360, 395.760], ["M9", 20.960, 395.760], ["M9", 71.360, 395.760],
  ["M9", 76.960, 395.760], ["M9", 82.480, 395.760], ["M9", 127.780, 395.760], ["M9", 132.960, 395.760],
  ["M9", 138.560, 395.760], ["M9", 143.280, 395.760], ["M9", 188.960, 395.760], ["M9", 194.560, 395.760],
  ["M9", 200.160, 395.760], ["M9", 9.760, 399.760], ["M9", 15.360, 399.760], ["M9", 20.960, 399.760],
  ["M9", 71.360, 399.760], ["M9", 76.960, 399.760], ["M9", 82.480, 399.760], ["M9", 127.780, 399.760],
  ["M9", 132.960, 399.760], ["M9", 138.560, 399.760], ["M9", 143.280, 399.760], ["M9", 188.960, 399.760],
  ["M9", 194.560, 399.760], ["M9", 200.160, 399.760], ["M9", 9.760, 403.760], ["M9", 15.360, 403.760],
  ["M9", 20.960, 403.760], ["M9", 71.360, 403.760], ["M9", 76.960, 403.760], ["M9", 82.480, 403.760],
  ["M9", 127.780, 403.760], ["M9", 132.960, 403.760], ["M9", 138.560, 403.760], ["M9", 143.280, 403.760],
  ["M9", 188.960, 403.760], ["M9", 194.560, 403.760], ["M9", 200.160, 403.760], ["M9", 9.760, 407.760],
  ["M9", 15.360, 407.760], ["M9", 20.960, 407.760], ["M9", 71.360, 407.760], ["M9", 76.960, 407.760],
  ["M9", 82.480, 407.760], ["M9", 127.780, 407.760], ["M9", 132.960, 407.760], ["M9", 138.560, 407.760],
  ["M9", 143.280, 407.760], ["M9", 188.960, 407.760], ["M9", 194.560, 407.760], ["M9", 200.160, 407.760],
  ["M9", 37.980, 425.760], ["M9", 43.360, 425.760], ["M9", 48.960, 425.760], ["M9", 99.360, 425.760],
  ["M9", 104.960, 425.760], ["M9", 110.560, 425.760], ["M9", 160.960, 425.760], ["M9", 166.560, 425.760],
  ["M9", 172.160, 425.760], ["M9", 37.980, 429.760], ["M9", 43.360, 429.760], ["M9", 48.960, 429.760],
  ["M9", 99.360, 429.760], ["M9", 104.960, 429.760], ["M9", 110.560, 429.760], ["M9", 160.960, 429.760],
  ["M9", 166.560, 429.760], ["M9", 172.160, 429.760], ["M9", 37.980, 433.760], ["M9", 43.360, 433.760],
  ["M9", 48.960, 433.760], ["M9", 99.360, 433.760], ["M9", 104.960, 433.760], ["M9", 110.560, 433.760],
  ["M9", 160.960, 433.760], ["M9", 166.560, 433.760], ["M9", 172.160, 433.760], ["M9", 37.980, 437.760],
  ["M9", 43.360, 437.760], ["M9", 48.960, 437.760], ["M9", 99.360, 437.760], ["M9", 104.960, 437.760],
  ["M9", 110.560, 437.760], ["M9", 160.960, 437.760], ["M9", 166.560, 437.760], ["M9", 172.160, 437.760],
  ["M9", 9.760, 455.760], ["M9", 15.360, 455.760], ["M9", 20.960, 455.760], ["M9", 71.360, 455.760],
  ["M9", 76.960, 455.760], ["M9", 82.480, 455.760], ["M9", 127.780, 455.760], ["M9", 132.960, 455.760],
  ["M9", 138.560, 455.760], ["M9", 143.280, 455.760], ["M9", 188.960, 455.760], ["M9", 194.560, 455.760],
  ["M9", 200.160, 455.760], ["M9", 9.760, 459.760], ["M9", 15.360, 459.760], ["M9", 20.960, 459.760],
  ["M9", 71.360, 459.760], ["M9", 76.960, 459.760], ["M9", 82.480, 459.760], ["M9", 127.780, 459.760],
  ["M9", 132.960, 459.760], ["M9", 138.560, 459.760], ["M9", 143.280, 459.760], ["M9", 188.960, 459.760],
  ["M9", 194.560, 459.760], ["M9", 200.160, 459.760], ["M9", 9.760, 463.760], ["M9", 15.360, 463.760],
  ["M9", 20.960, 463.760], ["M9", 71.360, 463.760], ["M9", 76.960, 463.760], ["M9", 82.480, 463.760],
  ["M9", 127.780, 463.760], ["M9", 132.960, 463.760], ["M9", 138.560, 463.760], ["M9", 143.280, 463.760],
  ["M9", 188.960, 463.760], ["M9", 194.560, 463.760], ["M9", 200.160, 463.760], ["M9", 9.760, 467.760],
  ["M9", 15.360, 467.760], ["M9", 20.960, 467.760], ["M9", 71.360, 467.760], ["M9", 76.960, 467.760],
  ["M9", 82.480, 467.760], ["M9", 127.780, 467.760], ["M9", 132.960, 467.760], ["M9", 138.560, 467.760],
  ["M9", 143.280, 467.760], ["M9", 188.960, 467.760], ["M9", 194.560, 467.760], ["M9", 200.160, 467.760],
  ["M9", 37.980, 485.760], ["M9", 43.360, 485.760], ["M9", 48.960, 485.760], ["M9", 99.360, 485.760],
  ["M9", 104.960, 485.760], ["M9", 110.560, 485.760], ["M9", 160.960, 485.760], ["M9", 166.560, 485.760],
  ["M9", 172.160, 485.760], ["M9", 37.980, 489.760], ["M9", 43.360, 489.760], ["M9", 48.960, 489.760],
  ["M9", 99.360, 489.760], ["M9", 104.960, 489.760], ["M9", 110.560, 489.760], ["M9", 160.960, 489.760],
  ["M9", 166.560, 489.760], ["M9", 172.160, 489.760], ["M9", 37.980, 493.760], ["M9", 43.360, 493.760],
  ["M9", 48.960, 493.760], ["M9", 99.360, 493.760], ["M9", 104.960, 493.760], ["M9", 110.560, 493.760],
  ["M9", 160.960, 493.760], ["M9", 166.560, 493.760], ["M9", 172.160, 493.760], ["M9", 37.980, 497.760],
  ["M9", 43.360, 497.760], ["M9", 48.960, 497.760], ["M9", 99.360, 497.760], ["M9", 104.960, 497.760],
  ["M9", 110.560, 497.760], ["M9", 160.960, 497.760], ["M9", 166.560, 497.760], ["M9", 172.160, 497.760],
  ["M9", 9.760, 515.760], ["M9", 15.360, 515.760], ["M9", 20.960, 515.760], ["M9", 71.360, 515.760],
  ["M9", 76.960, 515.760], ["M9", 82.480, 515.760], ["M9", 127.780, 515.760], ["M9", 132.960, 515.760],
  ["M9", 138.560, 515.760], ["M9", 143.280, 515.760], ["M9", 188.960, 515.760], ["M9", 194.560, 515.760],
  ["M9", 200.160, 515.760], ["M9", 9.760, 519.760], ["M9", 15.360, 519.760], ["M9", 20.960, 519.760],
  ["M9", 71.360, 519.760], ["M9", 76.960, 519.760], ["M9", 82.480, 519.760], ["M9", 127.780, 519.760],
  ["M9", 132.960, 519.760], ["M9", 138.560, 519.760], ["M9", 143.280, 519.760], ["M9", 188.960, 519.760],
  ["M9", 194.560, 519.760], ["M9", 200.160, 519.760], ["M9", 9.760, 523.760], ["M9", 15.360, 523.760],
  ["M9", 20.960, 523.760], ["M9", 71.360, 523.760], ["M9", 76.960, 523.760], ["M9", 82.480, 523.760],
  ["M9", 127.780, 523.760], ["M9", 132.960, 523.760], ["M9", 138.560, 523.760], ["M9", 143.280, 523.760],
  ["M9", 188.960, 523.760], ["M9", 194.560, 523.760], ["M9", 200.160, 523.760], ["M9", 9.760, 527.760],
  ["M9", 15.360, 527.760], ["M9", 20.960, 527.760], ["M9", 71.360, 527.760], ["M9", 76.960, 527.760],
  ["M9", 82.480, 527.760], ["M9", 127.780, 527.760], ["M9", 132.960, 527.760], ["M9", 138.560, 527.760],
  ["M9", 143.280, 527.760], ["M9", 188.960, 527.760], ["M9", 194.560, 527.760], ["M9", 200.160, 527.760],
]
# End of the bump sources

# Heads at slots 48 to 63 against the state of the slots that they would
# alias, which the locked bench does not send
[[extra_bench]]
top      = "agg_range_tb"
files    = ["tb/agg_range_tb.sv"]
plusargs = ["+seed=1"]
