include = ["signoff/tignish_spe.limits.toml", "signoff/tignish_spe.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/synth/tignish_spe.v"
def = "build/eco/flow/final/tignish_spe.def"
gds = "build/eco/flow/final/tignish_spe.gds"

# the counter saturation run of the patched bench, as for release 1.0
[[extra_bench]]
top = "tignish_spe_tb"
files = ["tb/fakeram7_256x256.sv", "build/eco/src/tb/tignish_spe_tb.sv"]
plusargs = ["+test=hist_saturation"]
