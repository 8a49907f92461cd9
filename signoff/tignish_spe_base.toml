include = ["signoff/tignish_spe.limits.toml", "signoff/tignish_spe.common.toml", "signoff/tignish_spe.reload_wait.toml"]
design = "build/base/design.json"

[[mode]]
name = "func"
sdc = ["constraints/tignish_spe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tignish_spe.shift.sdc"]

# the base is laid out from the synthesis of version 2, the netlist that release 1.1 names
[files]
synth = "build/eco/flow/synth/tignish_spe.v"
def = "build/base/flow/final/tignish_spe.def"
gds = "build/base/flow/final/tignish_spe.gds"

# the counter saturation run of version 2's bench, as for release 1.1
[[extra_bench]]
top = "tignish_spe_tb"
files = ["tb/fakeram7_256x256.sv", "build/eco/src/tb/tignish_spe_tb.sv"]
plusargs = ["+test=hist_saturation"]

# footprint and pins of release 1.1: the same ports, pin shapes, pin order and outline as its final database
[frozen]
start = "build/eco/flow/final/tignish_spe.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the fixed 64-row outline: a core of 255.096 x 170.640 um inside a 2.16 um margin, a die of 259.416 x 174.960 um,
# 45,387.42 um2
[[goal]]
figure = "die_area_um2"
max = 45387.43
