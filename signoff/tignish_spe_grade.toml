include = ["signoff/tignish_spe.limits.toml", "signoff/tignish_spe.common.toml", "signoff/tignish_spe.reload_wait.toml"]
design = "build/grade/design.json"

[[mode]]
name = "func"
sdc = ["constraints/grade/tignish_spe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tignish_spe.shift.sdc"]

# release 1.1's netlist, since the grade changes no function
[files]
synth = "build/eco/flow/synth/tignish_spe.v"
def = "build/grade/flow/final/tignish_spe.def"
gds = "build/grade/flow/final/tignish_spe.gds"

# the counter saturation run of the version 2 bench, as for release 1.1
[[extra_bench]]
top = "tignish_spe_tb"
files = ["tb/fakeram7_256x256.sv", "build/eco/src/tb/tignish_spe_tb.sv"]
plusargs = ["+test=hist_saturation"]

# the timing ECO against the routed database of release 1.1, which make rebuilds from the frozen sources
[frozen]
start = "build/eco/flow/final/tignish_spe.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]

# goals, from the analysis of the 1.1 database at 813.8 ps (R18). The stage only swaps cells on the worst paths
# of endpoints under its 5 ps setup margin for a faster Vt of the same footprint: 4,834 logic cells lie on the
# worst paths of the 1,106 failing endpoints, and the 27 endpoints within the margin add at most 27 levels each,
# 729 cells. A swap moves no cell and keeps every pin, so nothing is placed, added, removed or routed again, and
# the stage stops rather than repair hold, since the analysis shows 7.8 ps of hold slack at FF on the one path
# under 10 ps, which holds no logic cell.
[[goal]]
figure = "period_ns"
max = 0.8138

[[goal]]
figure = "cells_resized"
max = 5563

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
figure = "nets_rerouted"
max = 0
