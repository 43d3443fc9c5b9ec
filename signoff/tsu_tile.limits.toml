# setup tile: hardened once, placed at every tile site of the top
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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
