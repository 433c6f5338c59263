# dpd_top: predistorter top, the specification's limits
kind = "block"
kit = "asap7"

# planned 12,000 cells of its own; ceiling of twice that
cells = 24000

# core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# register clock, 250 MHz, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# DAC bus
[[timing.port]]
name = "dac_code*"
modes = ["func"]
output_ns = [0.0, 0.310]

# triggers and markers
[[timing.port]]
name = "trig_in*"
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = "trig_out*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "marker_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# register port
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# top routes signals to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x256 = 5.0

# 3% per rail, of which 2.5% at the top
[limits]
ir_drop_pct = 2.5

# 96 symbols every core cycle
[[goal]]
figure = "bench_symbols_per_cycle"
min = 96

# pattern SRAM address to DAC code
[[goal]]
figure = "bench_latency_cycles"
max = 18

# Outline fixed at RTL freeze: 634.716 x 200.61 um, eight tiles of the
# frozen outline at a 66.528 um pitch east of the SRAM zone
[[goal]]
figure = "die_area_um2"
min = 127200
max = 127460
