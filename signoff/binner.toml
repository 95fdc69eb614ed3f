include = "signoff/binner.limits.toml"
design = "designs/binner.json"
patience = 8

[files]
synth = "build/binner/results/sky130hd/binner/base/1_synth.v"
odb = "build/binner/results/sky130hd/binner/base/6_final.odb"
gds = "build/binner/results/sky130hd/binner/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/binner/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/binner/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/binner/bist.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/results/sky130hd/lane/base/6_final.gds"
lib = { slow = "build/lane/views/lane_ss_100C_1v60.lib", fast = "build/lane/views/lane_ff_n40C_1v95.lib", typical = "build/lane/views/lane_tt_025C_1v80.lib" }
