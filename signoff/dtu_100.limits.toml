# dtu-100: limits of the 100 MHz speed grade, from the block specification
# The 80 MHz limits with the sample clock at 10 ns. Port budgets, uncertainty,
# the fabric clock, the scan shift clock, the outline and the routing layers
# stay as they are; each SRAM is taken at 7.5 mW (6 mW at 80 MHz, scaled by
# the clock).
kind = "block"
kit  = "sky130hd"
cells = 42000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_8x1024_8 = 7.5 }

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_clock"
min    = 8.0

[[goal]]
figure = "bench_latency_clocks"
max    = 14

[[goal]]
figure = "die_area_um2"
max    = 2616000
