include = ["signoff/tignish_spe.limits.toml", "signoff/tignish_spe.common.toml", "signoff/tignish_spe.reload_wait.toml"]
design = "build/rows32/design.json"

[[mode]]
name = "func"
sdc = ["constraints/tignish_spe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tignish_spe.shift.sdc"]

# the derivative is laid out from its own synthesis
[files]
synth = "build/rows32/flow/synth/tignish_spe.v"
def = "build/rows32/flow/final/tignish_spe.def"
gds = "build/rows32/flow/final/tignish_spe.gds"

# the counter saturation run at 32 rows, as an extra bench like that of release 1.1
[[extra_bench]]
top = "tignish_spe_tb"
files = ["tb/fakeram7_256x256.sv", "build/rows32/src/tb/tignish_spe_tb.sv"]
plusargs = ["+test=hist_saturation"]

# pin compatibility with release 1.1: the same ports, on the same edges in the same order; their positions
# and the outline are the derivative's own
[frozen]
start = "build/eco/flow/final/tignish_spe.def"
keep = ["ports", "pin_order"]

# outline, derived from the first synthesis at 54% starting utilisation: a core of 220.266 x 144.720 um
# inside a 2.16 um margin, a die of 224.586 x 149.040 um
[[goal]]
figure = "die_area_um2"
max = 33472.3
