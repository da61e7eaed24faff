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
def = "build/views/dlc.def"
gds = "build/views/dlc.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every AXI4-Lite access is answered OKAY; unlisted addresses read 0 and ignore writes"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are words; the interface ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
         "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
         "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register has a field in these bits (the widest, BAND0 and BAND1, end at bit 24 with bits 23:19 empty)"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]", "s_axis_tkeep[1]", "s_axis_tkeep[2]"]
reason = "a PRB ends at byte 3, 7, 11 or 15 of a beat and the set bits of tkeep are contiguous from bit 0, so bits 2:0 never decide whether the last PRB is complete"

# POWER
# The chip's bumps, each rail's 50 um apart (integration notes), each fed at
# one point on the nearest M9 strap of its rail.
[power]
sources.VDD = [["M9", 28.852, 14.0], ["M9", 72.052, 14.0], ["M9", 115.252, 14.0], ["M9", 180.052, 14.0], ["M9", 223.252, 14.0], ["M9", 266.452, 14.0], ["M9", 331.252, 14.0],
               ["M9", 28.852, 64.0], ["M9", 72.052, 64.0], ["M9", 115.252, 64.0], ["M9", 180.052, 64.0], ["M9", 223.252, 64.0], ["M9", 266.452, 64.0], ["M9", 331.252, 64.0],
               ["M9", 28.852, 114.0], ["M9", 72.052, 114.0], ["M9", 115.252, 114.0], ["M9", 180.052, 114.0], ["M9", 223.252, 114.0], ["M9", 266.452, 114.0], ["M9", 331.252, 114.0]]
sources.VSS = [["M9", 47.252, 14.0], ["M9", 90.452, 14.0], ["M9", 155.252, 14.0], ["M9", 198.452, 14.0], ["M9", 241.652, 14.0], ["M9", 306.452, 14.0], ["M9", 349.652, 14.0],
               ["M9", 47.252, 64.0], ["M9", 90.452, 64.0], ["M9", 155.252, 64.0], ["M9", 198.452, 64.0], ["M9", 241.652, 64.0], ["M9", 306.452, 64.0], ["M9", 349.652, 64.0],
               ["M9", 47.252, 114.0], ["M9", 90.452, 114.0], ["M9", 155.252, 114.0], ["M9", 198.452, 114.0], ["M9", 241.652, 114.0], ["M9", 306.452, 114.0], ["M9", 349.652, 114.0]]
