include = "signoff/tignish_spe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tignish_spe.v"
def = "build/flow/final/tignish_spe.def"
gds = "build/flow/final/tignish_spe.gds"

[[mode]]
name = "func"
sdc = ["constraints/tignish_spe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tignish_spe.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# scan chains are stitched by the layout flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched into 16 chains after global placement; the RTL ties scan_out low"
