include = ["signoff/tignish_spe.limits.toml", "signoff/tignish_spe.common.toml"]
design = "build/fix/design.json"

[[mode]]
name = "func"
sdc = ["constraints/tignish_spe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tignish_spe.shift.sdc"]

# the fix changes the function, so its netlist is held to the synthesis of the fixed RTL
[files]
synth = "build/fix/flow/synth/tignish_spe.v"
def = "build/fix/flow/final/tignish_spe.def"
gds = "build/fix/flow/final/tignish_spe.gds"

[[extra_bench]]
top = "tignish_spe_tb"
files = ["tb/fakeram7_256x256.sv", "build/fix/src/tb/tignish_spe_tb.sv"]
plusargs = ["+test=hist_saturation"]

[[crossing]]
scheme = "synchroniser"
from = ["spare_9_4_SDFHx1_0"]
reason = "the core's wait for a reload, held in the spare flip-flop that the fix takes into use, rises only once the register block has seen the core reset and crosses through the two-flop synchroniser u_cdc.u_reload_wait_sync"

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
