# the bumps' feed points are written by scripts/bump_sources.py from the routed top (make bumps)
include = ["signoff/tsu_top.limits.toml", "signoff/tsu_top.bumps.toml"]
design = "designs/tsu_top.json"

# eight tile views and the routed top take several times a block's time in each tool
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
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]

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
