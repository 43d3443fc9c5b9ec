include = "signoff/tsu_tile.limits.toml"
design = "designs/tsu_tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_tile.sdc"]
vars = { TSU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tsu_tile.sdc"]
vars = { TSU_MODE = "shift" }

# every port driven and loaded as at the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# vertex bus, handshakes and reset from the top's registers, at least a clock-to-output after the edge; the
# handshakes enable clock gates, which sit early in the tile's tree, so they get less of the cycle outside
[[timing.port]]
name = "vtx_load"
input_ns = [0.020, 0.380]

[[timing.port]]
name = "vtx_*"
input_ns = [0.020, 0.500]

[[timing.port]]
name = "res_pop"
input_ns = [0.020, 0.380]

[[timing.port]]
name = "cfg_quiesce"
input_ns = [0.020, 0.380]

[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.500]

# result bus into the crossbar, which has the rest of the cycle
[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.520]
load_ff = 40.0

[[timing.port]]
name = "tile_credit"
output_ns = [0.0, 0.520]

# register ring, half of the rclk cycle on each side of a hop; tile_id is tied and read by the ring node
[[timing.port]]
name = "ring_*"
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "tile_id*"
input_ns = [0.0, 2.25]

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
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low"

# configuration commit: staging (rclk) to active (gclk); the active registers load only in the cfg_quiesce cycle,
# which the top raises after synchronizing the commit request, while no staging write is accepted
[[crossing]]
scheme = "static"
from = ["u_ring_node.g_staging_word[*].value", "u_ring_node.staging_tile_size", "u_ring_node.staging_tile_port", "u_ring_node.staging_cull_mode"]
to = ["u_ring_node.active_word", "u_ring_node.active_tile_size", "u_ring_node.active_tile_port", "u_ring_node.active_cull_mode"]
reason = "staging holds still from the commit request to cfg_ack, and the bounded path keeps every bit within one gclk period; the bench's ring and commit runs switch configurations in traffic"
