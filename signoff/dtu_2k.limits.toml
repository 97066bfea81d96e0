# dtu-2k: limits of the derivative on four 2 KB SRAMs, from the block specification
# The 80 MHz limits with the delay buffer on four 32x512 SRAM macros in place
# of eight 8x1024. Clocks, uncertainty, port budgets and routing layers stay
# as they are. Each 2 KB SRAM is taken at 9 mW (6 mW for a 1 KB macro, scaled
# by the Liberty view's read energy, 13.8 against 9.4). The die goal is the
# area of the base less what the smaller macros and the fewer channels free.
# Power at full load (the workload run, typical corner) is bounded twice: the
# whole block, SRAMs with their 9 mW each included, and the standard cells
# alone: 14% and 8% below release 4.0's layout, at 87.5 and 33.7 mW.
kind = "block"
kit  = "sky130hd"
cells = 42000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0 }

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 12.5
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
max    = 2000000

[[goal]]
figure = "power_mw"
max    = 75.0

[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 31.0
