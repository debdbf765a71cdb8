include = "signoff/crs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/crs/synth/crs.v"
def = "build/crs/final/crs.def"
gds = "build/crs/final/crs.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/crs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crs_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
