include = "signoff/binner.limits.toml"
design = "designs/binner.json"
patience = 8

# Scan capture keeps the functional budgets, APB against clk
[[timing.port]]
name = ["hub_*", "bin_*"]
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["pool_*"]
modes = ["shift"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Resets: asynchronous in operation, bounded by set_max_delay; data from the
# tester in scan
[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["func", "bist"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["shift"]
input_pct = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

# Test pins: a fifth of the period outside, in every mode
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in", "scan_out"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["clk", "pclk"]
driver = "sky130_fd_sc_hd__buf_2"

# No cell meets the SRAMs' 0.04 ns limit on these pins, and their setup and
# hold tables do not depend on slew; the SDC's 1.5 ns limit applies
[[timing.macro_pin]]
name = ["*u_sram/addr0", "*u_sram/addr1", "*u_sram/wmask0"]
reason = "the SRAM view asks 0.04 ns, which no standard cell drives; its constraint tables are flat in slew"

[files]
synth = "build/binner/results/sky130hd/binner/base/1_2_yosys.v"
odb = "build/binner/results/sky130hd/binner/eco/6_final.odb"
gds = "build/binner/results/sky130hd/binner/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/binner/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/binner/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/binner/bist.sdc"]

# Run-time copies of the SRAM LEFs with antenna gate areas on the inputs, and
# the kit's simulation models with our fault injection
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/sram_faults.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/sram_faults.sv"]

[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/results/sky130hd/lane/base/6_final.gds"
lib = { slow = "build/lane/views/lane_ss_100C_1v60.lib", fast = "build/lane/views/lane_ff_n40C_1v95.lib", typical = "build/lane/views/lane_tt_025C_1v80.lib" }

# Coverage exclusions
[[coverage.exclude]]
module = "reset_synchronizer"
text = ["assign rst_n_out = test_mode ? rst_n_in : release_stage[1];"]
reason = "test_mode is 1 only in scan test, where the reset pin drives the flops for ATPG; the interface gives the binner no function in that mode, so the bench keeps test_mode at 0 as in operation and self-test"

# Scan chains are stitched after global placement; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sky130_fd_sc_hd__dlxtn lockup latches where a chain passes between the core tree and the APB registers' test-mux tree"

# Constant and unread port bits
[[allow]]
what = "constant_output"
names = ["bin_data[28]", "bin_data[29]", "bin_data[60]", "bin_data[61]", "bin_data[92]", "bin_data[93]", "bin_data[124]", "bin_data[125]"]
reason = "bits 29:28 of every record slot are 0 for a marker and a tile record alike (Bentong-BIN interface, Bin records)"

[[allow]]
what = "constant_output"
names = ["bin_data[62]", "bin_data[94]", "bin_data[126]"]
reason = "only slot 0 carries a marker (kind 1), so bit 30 of slots 1 to 3 is 0: they hold a tile record (kind 2) or are empty (Bentong-BIN interface, Bin records)"

[[allow]]
what = "constant_output"
names = ["prdata[18]", "prdata[20]", "prdata[21]", "prdata[23]", "prdata[24]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[31]"]
reason = "no APB register uses bits 31:18, and the ID value 0x4249_4E01 has these bits at 0 (its bits 30, 25, 22 and 19 are 1 and stay driven) (Bentong-BIN interface, APB registers)"

[[allow]]
what = "unread_input"
names = ["pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the only writable registers are ERROR (bits 4:0) and BIST_START (bits 7:0), so no register takes pwdata bits 31:8 (Bentong-BIN interface, APB registers)"

# Clock-domain crossings
# In shift the tester drives both resets as data on clk and the APB domain
# runs on clk, so the reset and APB entries are limited to func and bist.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release_stage", "u_core_reset_pclk.release_stage"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through a two-flop reset_synchronizer on each clock (u_core_reset on clk, u_core_reset_pclk on pclk); the pin reaches only the flops' asynchronous clears, and with test_mode at 0 each domain takes release_stage[1]. The pclk domain takes u_core_reset_pclk's output as data, and since it falls at any moment against pclk it feeds only the first stage of u_core_reset_pclk_sync, cleared by apb_rst_n, whose output core_reset_n_pclk is what the APB registers read. This check sees that synchronizer as a path inside pclk and does not judge it; the reset crossing test does"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.release_stage", "u_apb_reset_core.release_stage"]
modes = ["func", "bist"]
reason = "presetn asserts asynchronously and is released through a two-flop reset_synchronizer on each clock (u_apb_reset on pclk, u_apb_reset_core on clk); the pin reaches only the flops' asynchronous clears, and with test_mode at 0 each domain takes release_stage[1]. The clk domain takes u_apb_reset_core's output as data, and since it falls at any moment against clk it feeds only the first stage of u_apb_reset_core_sync, cleared by core_rst_n, whose output apb_reset_n_core is what the self-test controller and the march engines read. This check sees that synchronizer as a path inside clk and does not judge it; the reset crossing test does"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.command_toggle", "u_apb_registers.request_seen", "u_apb_registers.end_toggle"]
modes = ["func", "bist"]
reason = "toggle handshake: command_toggle flips once for each request and enters clk through u_request_sync, the core's request_seen returns it through u_acknowledge_sync, and end_toggle flips once for each bist_end pulse and reaches pclk through u_end_sync; each is one register that flips at most once per handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.error_bits", "u_intake.core_ready", "u_bist_controller.intake_hold"]
modes = ["func", "bist"]
reason = "status levels for STATUS and ERROR: each sticky error_bits flag has its own synchronizer in g_error_sync (the flags are independent, so one seen a cycle after another is harmless), core_ready goes through u_ready_sync, and bist_busy through u_bist_busy_sync; synthesis merged bist_busy into intake_hold, which is set and cleared in the same states"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.command_kind", "u_apb_registers.command_data"]
to = ["u_apb_registers.bist_mask", "u_apb_registers.bist_start", "u_apb_registers.error_bits", "u_apb_registers.refused"]
modes = ["func", "bist"]
reason = "held command data: command_kind and command_data load with the flip of command_toggle at launch and change only at the next launch, which waits for the acknowledge (waiting); the core reads them only under request_event, from u_request_sync, at least two clk cycles after the flip"

[[crossing]]
scheme = "qualified"
from = ["u_bist_controller.bist_done", "u_bist_controller.bist_fail"]
to = ["u_apb_registers.ended_done", "u_apb_registers.ended_fail"]
modes = ["func", "bist"]
reason = "self-test results: bist_done and bist_fail load when the march ends, at least four cycles (RELEASE) before the bist_end pulse that flips end_toggle, and clear only at the next start, which the APB side cannot launch while busy, or at a core reset; ended_done and ended_fail take them only under test_ended, once end_sync from u_end_sync has flipped, and reach done_status and fail_status three pclk edges later unless core_reset_n_pclk has fallen, which it does within those edges for a core reset that came before test_ended"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.refused"]
to = ["u_apb_registers.answer_refused"]
modes = ["func", "bist"]
reason = "the core's answer to a request: refused is written at the clk edge that sets request_seen and holds until the next request_event, which needs a new command_toggle that the APB side cannot launch while waiting, or until a core reset; pclk takes it into answer_refused only under acknowledged, when acknowledge_sync (request_seen through u_acknowledge_sync) equals command_toggle, so it has been stable for two pclk cycles, and uses it three pclk edges later unless core_reset_n_pclk has fallen, which it does within those edges for a core reset that came before acknowledged"

[[crossing]]
scheme = "static"
from = ["u_lane*.state_write_data[24]", "u_lane*.state_write_data[25]", "u_lane*.state_write_data[26]", "u_lane*.state_write_data[27]", "u_lane*.state_write_data[28]", "u_lane*.state_write_data[29]", "u_lane*.state_write_data[30]", "u_lane*.state_write_data[31]"]
to = ["bank*.macro.u_sram.din0"]
reason = "bits 31:24 of the tile-state word are reserved and tied to 0 inside the lane, so the lane's Liberty view gives these pins no clock arc"
