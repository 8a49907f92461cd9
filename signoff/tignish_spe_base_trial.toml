include = ["signoff/tignish_spe.limits.toml", "signoff/tignish_spe.common.toml", "signoff/tignish_spe.reload_wait.toml"]
design = "build/base/design.json"

[[mode]]
name = "func"
sdc = ["constraints/tignish_spe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tignish_spe.shift.sdc"]

# the trial keeps the function, so its netlist is held to the base's synthesis
[files]
synth = "build/eco/flow/synth/tignish_spe.v"
def = "build/base/trial/final/tignish_spe.def"
gds = "build/base/trial/final/tignish_spe.gds"

[[extra_bench]]
top = "tignish_spe_tb"
files = ["tb/fakeram7_256x256.sv", "build/eco/src/tb/tignish_spe_tb.sv"]
plusargs = ["+test=hist_saturation"]

# a metal-only change: every cell of the base, fill included, in its place, and the base's ports, pins,
# pin order and outline; the spares taken into use keep their cells and places, so nothing is excepted
[frozen]
start = "build/base/flow/final/tignish_spe.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "die_area_um2"
max = 45387.43
