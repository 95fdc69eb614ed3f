# Bentong-BIN top level: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 30000                      # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; each lane takes 1%

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 4.0, "sky130_sram_1kbyte_1rw1r_32x256_8" = 4.0 }

# Core clock: 83.3 MHz in operation and memory BIST, 25 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# APB clock: 50 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.36]

# Hub stream and bin records: the hub abuts
[[timing.port]]
name = ["hub_*", "bin_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Pool read port: the rasterizer is across the die
[[timing.port]]
name = ["pool_*"]
modes = ["func", "bist"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# APB, against pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Sustained throughput: four tiles per cycle at peak
[[goal]]
figure = "bench_tiles_per_kcycle"
min = 3600

# Outline from the die plan: 3,600 x 1,800 um, twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 6480000
