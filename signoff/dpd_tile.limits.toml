# dpd_tile: filter tile, the specification's limits
kind = "block"
kit = "asap7"

# planned 24,000 cells; ceiling of twice that
cells = 48000

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# tiles route to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 3% per rail, of which 0.5% inside the tile
[limits]
ir_drop_pct = 0.5

# Outline fixed at RTL freeze: 62.262 x 195.75 um, which gives 54% placed
# utilization to the frozen RTL
[[goal]]
figure = "die_area_um2"
min = 12175
max = 12200
