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

# UNREAD FIELDS
[[allow]]
what = "unread_input"
names = ["md_data[32]", "md_data[33]", "md_data[34]", "md_data[35]", "md_data[36]", "md_data[37]", "md_data[38]", "md_data[39]", "md_data[40]", "md_data[41]", "md_data[42]", "md_data[43]", "md_data[44]", "md_data[45]", "md_data[46]", "md_data[47]", "md_data[48]", "md_data[49]", "md_data[50]", "md_data[51]", "md_data[52]", "md_data[53]", "md_data[54]", "md_data[55]", "req_data[32]"]
reason = "ignored and reserved fields of the market data and request formats, by the interface specification"
