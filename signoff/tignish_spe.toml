include = "signoff/tignish_spe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/tignish_spe/base/1_2_yosys.v"
def = "build/flow/results/asap7/tignish_spe/base/6_final.def"
gds = "build/flow/results/asap7/tignish_spe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tignish_spe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tignish_spe.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]
