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
reason = "the top's own flops join the chains by location after global placement, behind each tile's chains; the RTL threads only the tiles"

# commit handshake between the ring node (rclk) and the commit control (gclk)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_request", "u_commit_control.commit_acknowledge", "u_commit_control.config_valid"]
reason = "the request enters gclk and the acknowledge and the configuration's valid bit enter rclk, each through a two-flop tsu_sync"


# the chip's bumps: 16 um, every 50 um on each rail, the VSS bumps 25 um east of the VDD bumps; each bump feeds
# the nearest M9 strap of its rail at three points under the pad
[power]
sources.VDD = [
  ["M9", 27.88, 21.5], ["M9", 27.88, 28.5], ["M9", 27.88, 35.5], ["M9", 27.88, 71.5], ["M9", 27.88, 78.5],
  ["M9", 27.88, 85.5], ["M9", 27.88, 121.5], ["M9", 27.88, 128.5], ["M9", 27.88, 135.5], ["M9", 27.88, 171.5],
  ["M9", 27.88, 178.5], ["M9", 27.88, 185.5], ["M9", 27.88, 221.5], ["M9", 27.88, 228.5], ["M9", 27.88, 235.5],
  ["M9", 71.08, 21.5], ["M9", 71.08, 28.5], ["M9", 71.08, 35.5], ["M9", 71.08, 71.5], ["M9", 71.08, 78.5],
  ["M9", 71.08, 85.5], ["M9", 71.08, 121.5], ["M9", 71.08, 128.5], ["M9", 71.08, 135.5], ["M9", 71.08, 171.5],
  ["M9", 71.08, 178.5], ["M9", 71.08, 185.5], ["M9", 71.08, 221.5], ["M9", 71.08, 228.5], ["M9", 71.08, 235.5],
  ["M9", 114.28, 21.5], ["M9", 114.28, 28.5], ["M9", 114.28, 35.5], ["M9", 114.28, 71.5], ["M9", 114.28, 78.5],
  ["M9", 114.28, 85.5], ["M9", 114.28, 121.5], ["M9", 114.28, 128.5], ["M9", 114.28, 135.5], ["M9", 114.28, 171.5],
  ["M9", 114.28, 178.5], ["M9", 114.28, 185.5], ["M9", 114.28, 221.5], ["M9", 114.28, 228.5], ["M9", 114.28, 235.5],
  ["M9", 179.08, 21.5], ["M9", 179.08, 28.5], ["M9", 179.08, 35.5], ["M9", 179.08, 71.5], ["M9", 179.08, 78.5],
  ["M9", 179.08, 85.5], ["M9", 179.08, 121.5], ["M9", 179.08, 128.5], ["M9", 179.08, 135.5], ["M9", 179.08, 171.5],
  ["M9", 179.08, 178.5], ["M9", 179.08, 185.5], ["M9", 179.08, 221.5], ["M9", 179.08, 228.5], ["M9", 179.08, 235.5],
  ["M9", 222.28, 21.5], ["M9", 222.28, 28.5], ["M9", 222.28, 35.5], ["M9", 222.28, 71.5], ["M9", 222.28, 78.5],
  ["M9", 222.28, 85.5], ["M9", 222.28, 121.5], ["M9", 222.28, 128.5], ["M9", 222.28, 135.5], ["M9", 222.28, 171.5],
  ["M9", 222.28, 178.5], ["M9", 222.28, 185.5], ["M9", 222.28, 221.5], ["M9", 222.28, 228.5], ["M9", 222.28, 235.5],
  ["M9", 265.48, 21.5], ["M9", 265.48, 28.5], ["M9", 265.48, 35.5], ["M9", 265.48, 71.5], ["M9", 265.48, 78.5],
  ["M9", 265.48, 85.5], ["M9", 265.48, 121.5], ["M9", 265.48, 128.5], ["M9", 265.48, 135.5], ["M9", 265.48, 171.5],
  ["M9", 265.48, 178.5], ["M9", 265.48, 185.5], ["M9", 265.48, 221.5], ["M9", 265.48, 228.5], ["M9", 265.48, 235.5],
]
sources.VSS = [
  ["M9", 46.28, 21.5], ["M9", 46.28, 28.5], ["M9", 46.28, 35.5], ["M9", 46.28, 71.5], ["M9", 46.28, 78.5],
  ["M9", 46.28, 85.5], ["M9", 46.28, 121.5], ["M9", 46.28, 128.5], ["M9", 46.28, 135.5], ["M9", 46.28, 171.5],
  ["M9", 46.28, 178.5], ["M9", 46.28, 185.5], ["M9", 46.28, 221.5], ["M9", 46.28, 228.5], ["M9", 46.28, 235.5],
  ["M9", 89.48, 21.5], ["M9", 89.48, 28.5], ["M9", 89.48, 35.5], ["M9", 89.48, 71.5], ["M9", 89.48, 78.5],
  ["M9", 89.48, 85.5], ["M9", 89.48, 121.5], ["M9", 89.48, 128.5], ["M9", 89.48, 135.5], ["M9", 89.48, 171.5],
  ["M9", 89.48, 178.5], ["M9", 89.48, 185.5], ["M9", 89.48, 221.5], ["M9", 89.48, 228.5], ["M9", 89.48, 235.5],
  ["M9", 154.28, 21.5], ["M9", 154.28, 28.5], ["M9", 154.28, 35.5], ["M9", 154.28, 71.5], ["M9", 154.28, 78.5],
  ["M9", 154.28, 85.5], ["M9", 154.28, 121.5], ["M9", 154.28, 128.5], ["M9", 154.28, 135.5], ["M9", 154.28, 171.5],
  ["M9", 154.28, 178.5], ["M9", 154.28, 185.5], ["M9", 154.28, 221.5], ["M9", 154.28, 228.5], ["M9", 154.28, 235.5],
  ["M9", 197.48, 21.5], ["M9", 197.48, 28.5], ["M9", 197.48, 35.5], ["M9", 197.48, 71.5], ["M9", 197.48, 78.5],
  ["M9", 197.48, 85.5], ["M9", 197.48, 121.5], ["M9", 197.48, 128.5], ["M9", 197.48, 135.5], ["M9", 197.48, 171.5],
  ["M9", 197.48, 178.5], ["M9", 197.48, 185.5], ["M9", 197.48, 221.5], ["M9", 197.48, 228.5], ["M9", 197.48, 235.5],
  ["M9", 240.68, 21.5], ["M9", 240.68, 28.5], ["M9", 240.68, 35.5], ["M9", 240.68, 71.5], ["M9", 240.68, 78.5],
  ["M9", 240.68, 85.5], ["M9", 240.68, 121.5], ["M9", 240.68, 128.5], ["M9", 240.68, 135.5], ["M9", 240.68, 171.5],
  ["M9", 240.68, 178.5], ["M9", 240.68, 185.5], ["M9", 240.68, 221.5], ["M9", 240.68, 228.5], ["M9", 240.68, 235.5],
  ["M9", 305.48, 21.5], ["M9", 305.48, 28.5], ["M9", 305.48, 35.5], ["M9", 305.48, 71.5], ["M9", 305.48, 78.5],
  ["M9", 305.48, 85.5], ["M9", 305.48, 121.5], ["M9", 305.48, 128.5], ["M9", 305.48, 135.5], ["M9", 305.48, 171.5],
  ["M9", 305.48, 178.5], ["M9", 305.48, 185.5], ["M9", 305.48, 221.5], ["M9", 305.48, 228.5], ["M9", 305.48, 235.5],
]
