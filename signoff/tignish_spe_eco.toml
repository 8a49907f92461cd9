include = ["signoff/tignish_spe.limits.toml", "signoff/tignish_spe.common.toml", "signoff/tignish_spe.reload_wait.toml"]
design = "build/eco/design.json"

[[mode]]
name = "func"
sdc = ["constraints/tignish_spe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tignish_spe.shift.sdc"]

[files]
synth = "build/eco/flow/synth/tignish_spe.v"
def = "build/eco/flow/final/tignish_spe.def"
gds = "build/eco/flow/final/tignish_spe.gds"

# the counter saturation run of the patched bench, as for release 1.0
[[extra_bench]]
top = "tignish_spe_tb"
files = ["tb/fakeram7_256x256.sv", "build/eco/src/tb/tignish_spe_tb.sv"]
plusargs = ["+test=hist_saturation"]

# the ECO against the routed database of release 1.0, which make rebuilds from the frozen sources
[frozen]
start = "build/flow/final/tignish_spe.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb.irq$_DFF_P_", "_048735_", "_048758_", "_048766_", "_048771_", "_048774_", "_048775_", "_048776_",
  "_048777_", "_048778_", "_048779_", "_048780_", "_049044_", "_049045_", "_049046_", "rebuffer3656", "remap4495",
  "remap4496"]
reason = "u_apb.irq$_DFF_P_ is the new irq flip-flop, a new sink of the pclk tree; the other 17 are the gates of the old cones of irq and prdata[1:0] that drive nothing once the new cones take the port buffers, and are removed"

# goals, from the size of the patch's cones: 61 gates and one flip-flop of the patched synthesis, at most one repair
# buffer for every fourth of them, and no more removed than the 88 gates that the old cones of irq and prdata[1:0]
# hold in the 1.0 netlist besides their port buffers; a rerouted net for each net of the cones and each leaf that
# they load, and as many again for neighbours that the router moves
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 78

[[goal]]
figure = "cells_removed"
max = 88

[[goal]]
figure = "nets_rerouted"
max = 280
