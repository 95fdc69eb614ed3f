# Bentong-BIN binning lane (hardened partition): limits from the specification
kind = "block"
kit = "sky130hd"
cells = 32000                      # twice the lane's own estimate of 16,000

[limits]
ir_drop_pct = 1.0                  # the lane's share of 3% per rail; the top takes 2%

[routing]
top_layer = "met4"
top_supply_layer = "met4"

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

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.36]

# Outline at 50% utilization: 715.3 x 522.24 um
[[goal]]
figure = "die_area_um2"
max = 373600
