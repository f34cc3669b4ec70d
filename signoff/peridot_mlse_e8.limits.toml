kind = "block"
kit = "ihp-sg13g2"
cells = 270000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# core and apb clocks, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# north, samples
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

# south, decisions
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

# west, apb
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# west, scan
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads
[[timing.port]]
name = ["clk", "apb_pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "die_area_um2"
max = 7000000

# the outline fixed at the speed grade's synthesis: 4929.12 x 1232.28 um, 4:1 at 60% starting utilization
[[goal]]
figure = "frozen_outline_um2"
value = "die_area_um2"
max = 6074100

# eight engines: a burst symbol in 160 cycles, 780,000 symbols/s at 125 MHz
[[goal]]
figure = "bench_cycles_per_symbol"
max = 160

[[goal]]
figure = "symbol_cycles_times_engines"
value = "bench_cycles_per_symbol * bench_engines"
max = 1280

[[goal]]
figure = "bench_engines"
min = 8
max = 8
