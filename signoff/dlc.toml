include = "signoff/dlc.limits.toml"
design = "design.json"

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dlc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlc_shift.sdc"]

# IMPLEMENTATION
[files]
synth = "build/synth/dlc.v"
def = "build/flow/place.def"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
