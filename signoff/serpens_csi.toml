include = "signoff/serpens_csi.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/serpens_csi.v"
def = "build/flow/final/serpens_csi.def"
gds = "build/flow/final/serpens_csi.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow; the RTL declares the ports with scan_out tied low"
