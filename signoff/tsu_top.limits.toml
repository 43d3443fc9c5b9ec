# top level: distributor, crossbar, reorder and ring, with the tiles as hardened blocks
kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# gclk 1.44 GHz, ring clock 200 MHz, scan shift 100 MHz on both clock pins
[[timing.clock]]
name = "gclk"
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# primitive assembly abuts the north edge
[[timing.port]]
name = "pa_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# scan converters sit farther away, south
[[timing.port]]
name = "sconv*"
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]
load_ff = 4.0

# register ring, on the ring clock
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# sustained input rate: every tile starts one triangle per 16 cycles,
# so the rate is tiles/16 per cycle; the tile count stays within 7 to 14
[[goal]]
figure = "input_rate_pct"
value = "bench_tri_per_kcycle * 1.6 / bench_tiles"
min = 99.3

[[goal]]
figure = "bench_tiles"
min = 7
max = 14
