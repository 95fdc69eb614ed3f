include = "signoff/lane.limits.toml"
design = "designs/lane.json"
patience = 4

# Every functional port is registered inside the lane, so the lane keeps 40%
# of the core period on each side and leaves 60% (7.2 ns) to the top's wires,
# collar muxes and capture registers. Scan capture keeps the same figures.
[[timing.port]]
name = ["cmd_*", "state_*", "link_*", "record_*", "status_*"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# The reset comes from the top's synchronizer on clk; its release gets half
# the core period on each side
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"

# Tied at the top, so a tenth of the period covers the tie cell and its wire
[[timing.port]]
name = ["lane_index"]
input_ns = [0.0, 1.2]
driver = "sky130_fd_sc_hd__buf_2"

# Test pins: a fifth of the period outside, in every mode
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in", "scan_out"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["clk"]
driver = "sky130_fd_sc_hd__buf_2"

[files]
synth = "build/lane/results/sky130hd/lane/base/1_2_yosys.v"
odb = "build/lane/results/sky130hd/lane/base/6_final.odb"
gds = "build/lane/results/sky130hd/lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lane/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/lane/bist.sdc"]

# The top's bench below needs the SRAM models of the top's memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/sram_faults.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/sram_faults.sv"]

# The top's testbench runs the lane where it stands, inside the binner. It
# counts for bench and mutants in normal runs only, not at a release.
[[extra_bench]]
top = "binner_tb"
files = ["rtl/top/*.sv", "tb/binner_model.sv", "tb/binner_tb.sv"]
plusargs = ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=classify", "+test=directed", "+test=timing", "+test=selftest", "+test=resets", "+test=reset_offsets"]

# Scan chains are stitched after global placement; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Bits 31:24 of the tile-state word are 0: written as 0 and never read
[[allow]]
what = "constant_output"
names = ["state_write_data[24]", "state_write_data[25]", "state_write_data[26]", "state_write_data[27]", "state_write_data[28]", "state_write_data[29]", "state_write_data[30]", "state_write_data[31]"]
reason = "bits 31:24 of the tile-state word are reserved and written as 0"

[[allow]]
what = "unread_input"
names = ["state_read_data[24]", "state_read_data[25]", "state_read_data[26]", "state_read_data[27]", "state_read_data[28]", "state_read_data[29]", "state_read_data[30]", "state_read_data[31]"]
reason = "bits 31:24 of the tile-state word are reserved and never read"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no test clock mux or reset bypass, and its clock gates take scan_en as their test enable, so test_mode has no load inside the lane; the port is part of the partition's fixed test interface"
