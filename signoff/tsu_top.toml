include = "signoff/tsu_top.limits.toml"
design = "designs/tsu_top.json"

# nine tile views and the routed top take several times a block's time in each tool
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_top.sdc"]
vars = { TSU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tsu_top.sdc"]
vars = { TSU_MODE = "shift" }

[[macro]]
name = "tsu_tile"
lef = "build/tile/views/tsu_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/tsu_tile_SS.lib", typical = "build/tile/views/tsu_tile_TT.lib", fast = "build/tile/views/tsu_tile_FF.lib" }

# reset, retimed by two flops behind the west pin
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.280]

# the port budgets hold in shift as written for func
[[timing.port]]
name = "pa_*"
modes = ["shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = "sconv*"
modes = ["shift"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# scan chain ends
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops join the chains by location after global placement; the RTL threads only the tiles"

# the chip's bumps: 16 um, every 50 um on each rail, the VSS bumps 25 um east of the VDD bumps; each bump feeds
# the nearest M9 strap of its rail at three points under the pad
[power]
sources.VDD = [
  ["M9", 24.68, 21.5], ["M9", 24.68, 28.5], ["M9", 24.68, 35.5], ["M9", 24.68, 71.5], ["M9", 24.68, 78.5],
  ["M9", 24.68, 85.5], ["M9", 24.68, 121.5], ["M9", 24.68, 128.5], ["M9", 24.68, 135.5], ["M9", 24.68, 171.5],
  ["M9", 24.68, 178.5], ["M9", 24.68, 185.5], ["M9", 24.68, 221.5], ["M9", 24.68, 228.5], ["M9", 24.68, 235.5],
  ["M9", 67.88, 21.5], ["M9", 67.88, 28.5], ["M9", 67.88, 35.5], ["M9", 67.88, 71.5], ["M9", 67.88, 78.5],
  ["M9", 67.88, 85.5], ["M9", 67.88, 121.5], ["M9", 67.88, 128.5], ["M9", 67.88, 135.5], ["M9", 67.88, 171.5],
  ["M9", 67.88, 178.5], ["M9", 67.88, 185.5], ["M9", 67.88, 221.5], ["M9", 67.88, 228.5], ["M9", 67.88, 235.5],
  ["M9", 132.68, 21.5], ["M9", 132.68, 28.5], ["M9", 132.68, 35.5], ["M9", 132.68, 71.5], ["M9", 132.68, 78.5],
  ["M9", 132.68, 85.5], ["M9", 132.68, 121.5], ["M9", 132.68, 128.5], ["M9", 132.68, 135.5], ["M9", 132.68, 171.5],
  ["M9", 132.68, 178.5], ["M9", 132.68, 185.5], ["M9", 132.68, 221.5], ["M9", 132.68, 228.5], ["M9", 132.68, 235.5],
  ["M9", 175.88, 21.5], ["M9", 175.88, 28.5], ["M9", 175.88, 35.5], ["M9", 175.88, 71.5], ["M9", 175.88, 78.5],
  ["M9", 175.88, 85.5], ["M9", 175.88, 121.5], ["M9", 175.88, 128.5], ["M9", 175.88, 135.5], ["M9", 175.88, 171.5],
  ["M9", 175.88, 178.5], ["M9", 175.88, 185.5], ["M9", 175.88, 221.5], ["M9", 175.88, 228.5], ["M9", 175.88, 235.5],
  ["M9", 219.08, 21.5], ["M9", 219.08, 28.5], ["M9", 219.08, 35.5], ["M9", 219.08, 71.5], ["M9", 219.08, 78.5],
  ["M9", 219.08, 85.5], ["M9", 219.08, 121.5], ["M9", 219.08, 128.5], ["M9", 219.08, 135.5], ["M9", 219.08, 171.5],
  ["M9", 219.08, 178.5], ["M9", 219.08, 185.5], ["M9", 219.08, 221.5], ["M9", 219.08, 228.5], ["M9", 219.08, 235.5],
  ["M9", 283.88, 21.5], ["M9", 283.88, 28.5], ["M9", 283.88, 35.5], ["M9", 283.88, 71.5], ["M9", 283.88, 78.5],
  ["M9", 283.88, 85.5], ["M9", 283.88, 121.5], ["M9", 283.88, 128.5], ["M9", 283.88, 135.5], ["M9", 283.88, 171.5],
  ["M9", 283.88, 178.5], ["M9", 283.88, 185.5], ["M9", 283.88, 221.5], ["M9", 283.88, 228.5], ["M9", 283.88, 235.5],
]
sources.VSS = [
  ["M9", 49.48, 21.5], ["M9", 49.48, 28.5], ["M9", 49.48, 35.5], ["M9", 49.48, 71.5], ["M9", 49.48, 78.5],
  ["M9", 49.48, 85.5], ["M9", 49.48, 121.5], ["M9", 49.48, 128.5], ["M9", 49.48, 135.5], ["M9", 49.48, 171.5],
  ["M9", 49.48, 178.5], ["M9", 49.48, 185.5], ["M9", 49.48, 221.5], ["M9", 49.48, 228.5], ["M9", 49.48, 235.5],
  ["M9", 92.68, 21.5], ["M9", 92.68, 28.5], ["M9", 92.68, 35.5], ["M9", 92.68, 71.5], ["M9", 92.68, 78.5],
  ["M9", 92.68, 85.5], ["M9", 92.68, 121.5], ["M9", 92.68, 128.5], ["M9", 92.68, 135.5], ["M9", 92.68, 171.5],
  ["M9", 92.68, 178.5], ["M9", 92.68, 185.5], ["M9", 92.68, 221.5], ["M9", 92.68, 228.5], ["M9", 92.68, 235.5],
  ["M9", 157.48, 21.5], ["M9", 157.48, 28.5], ["M9", 157.48, 35.5], ["M9", 157.48, 71.5], ["M9", 157.48, 78.5],
  ["M9", 157.48, 85.5], ["M9", 157.48, 121.5], ["M9", 157.48, 128.5], ["M9", 157.48, 135.5], ["M9", 157.48, 171.5],
  ["M9", 157.48, 178.5], ["M9", 157.48, 185.5], ["M9", 157.48, 221.5], ["M9", 157.48, 228.5], ["M9", 157.48, 235.5],
  ["M9", 200.68, 21.5], ["M9", 200.68, 28.5], ["M9", 200.68, 35.5], ["M9", 200.68, 71.5], ["M9", 200.68, 78.5],
  ["M9", 200.68, 85.5], ["M9", 200.68, 121.5], ["M9", 200.68, 128.5], ["M9", 200.68, 135.5], ["M9", 200.68, 171.5],
  ["M9", 200.68, 178.5], ["M9", 200.68, 185.5], ["M9", 200.68, 221.5], ["M9", 200.68, 228.5], ["M9", 200.68, 235.5],
  ["M9", 243.88, 21.5], ["M9", 243.88, 28.5], ["M9", 243.88, 35.5], ["M9", 243.88, 71.5], ["M9", 243.88, 78.5],
  ["M9", 243.88, 85.5], ["M9", 243.88, 121.5], ["M9", 243.88, 128.5], ["M9", 243.88, 135.5], ["M9", 243.88, 171.5],
  ["M9", 243.88, 178.5], ["M9", 243.88, 185.5], ["M9", 243.88, 221.5], ["M9", 243.88, 228.5], ["M9", 243.88, 235.5],
  ["M9", 308.68, 21.5], ["M9", 308.68, 28.5], ["M9", 308.68, 35.5], ["M9", 308.68, 71.5], ["M9", 308.68, 78.5],
  ["M9", 308.68, 85.5], ["M9", 308.68, 121.5], ["M9", 308.68, 128.5], ["M9", 308.68, 135.5], ["M9", 308.68, 171.5],
  ["M9", 308.68, 178.5], ["M9", 308.68, 185.5], ["M9", 308.68, 221.5], ["M9", 308.68, 228.5], ["M9", 308.68, 235.5],
]
