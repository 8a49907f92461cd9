include = ["signoff/tignish_spe.limits.toml", "signoff/tignish_spe.common.toml", "signoff/tignish_spe.reload_wait.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/tignish_spe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tignish_spe.shift.sdc"]

[files]
synth = "build/flow/synth/tignish_spe.v"
def = "build/flow/final/tignish_spe.def"
gds = "build/flow/final/tignish_spe.gds"

# the counter saturation run is 6.3 million cycles; as an extra bench it counts for coverage and
# mutants but is not repeated on the netlists, where it would take about an hour
[[extra_bench]]
top = "tignish_spe_tb"
files = ["tb/fakeram7_256x256.sv", "tb/tignish_spe_tb.sv"]
plusargs = ["+test=hist_saturation"]

