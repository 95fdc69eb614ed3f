include = "signoff/lane.limits.toml"
design = "designs/lane.json"
patience = 4

[files]
synth = "build/lane/results/sky130hd/lane/base/1_synth.v"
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
