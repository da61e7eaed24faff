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
# Written by scripts/power_sources.py from the bump sites of the integration notes
sources.VDD = [["M9", 50.452, 27.7], ["M9", 50.452, 29.7], ["M9", 50.452, 31.7], ["M9", 50.452, 33.7], ["M9", 50.452, 35.7], ["M9", 50.452, 37.7],
               ["M9", 50.452, 39.7], ["M9", 50.452, 41.7], ["M9", 50.452, 43.7], ["M9", 50.452, 45.7], ["M9", 50.452, 47.7], ["M9", 50.452, 77.7],
               ["M9", 50.452, 79.7], ["M9", 50.452, 81.7], ["M9", 50.452, 83.7], ["M9", 50.452, 85.7], ["M9", 50.452, 87.7], ["M9", 50.452, 89.7],
               ["M9", 50.452, 91.7], ["M9", 50.452, 93.7], ["M9", 50.452, 95.7], ["M9", 50.452, 97.7], ["M9", 93.652, 27.7], ["M9", 93.652, 29.7],
               ["M9", 93.652, 31.7], ["M9", 93.652, 33.7], ["M9", 93.652, 35.7], ["M9", 93.652, 37.7], ["M9", 93.652, 39.7], ["M9", 93.652, 41.7],
               ["M9", 93.652, 43.7], ["M9", 93.652, 45.7], ["M9", 93.652, 47.7], ["M9", 93.652, 77.7], ["M9", 93.652, 79.7], ["M9", 93.652, 81.7],
               ["M9", 93.652, 83.7], ["M9", 93.652, 85.7], ["M9", 93.652, 87.7], ["M9", 93.652, 89.7], ["M9", 93.652, 91.7], ["M9", 93.652, 93.7],
               ["M9", 93.652, 95.7], ["M9", 93.652, 97.7], ["M9", 136.852, 27.7], ["M9", 136.852, 29.7], ["M9", 136.852, 31.7], ["M9", 136.852, 33.7],
               ["M9", 136.852, 35.7], ["M9", 136.852, 37.7], ["M9", 136.852, 39.7], ["M9", 136.852, 41.7], ["M9", 136.852, 43.7], ["M9", 136.852, 45.7],
               ["M9", 136.852, 47.7], ["M9", 136.852, 77.7], ["M9", 136.852, 79.7], ["M9", 136.852, 81.7], ["M9", 136.852, 83.7], ["M9", 136.852, 85.7],
               ["M9", 136.852, 87.7], ["M9", 136.852, 89.7], ["M9", 136.852, 91.7], ["M9", 136.852, 93.7], ["M9", 136.852, 95.7], ["M9", 136.852, 97.7],
               ["M9", 201.652, 27.7], ["M9", 201.652, 29.7], ["M9", 201.652, 31.7], ["M9", 201.652, 33.7], ["M9", 201.652, 35.7], ["M9", 201.652, 37.7],
               ["M9", 201.652, 39.7], ["M9", 201.652, 41.7], ["M9", 201.652, 43.7], ["M9", 201.652, 45.7], ["M9", 201.652, 47.7], ["M9", 201.652, 77.7],
               ["M9", 201.652, 79.7], ["M9", 201.652, 81.7], ["M9", 201.652, 83.7], ["M9", 201.652, 85.7], ["M9", 201.652, 87.7], ["M9", 201.652, 89.7],
               ["M9", 201.652, 91.7], ["M9", 201.652, 93.7], ["M9", 201.652, 95.7], ["M9", 201.652, 97.7], ["M9", 244.852, 27.7], ["M9", 244.852, 29.7],
               ["M9", 244.852, 31.7], ["M9", 244.852, 33.7], ["M9", 244.852, 35.7], ["M9", 244.852, 37.7], ["M9", 244.852, 39.7], ["M9", 244.852, 41.7],
               ["M9", 244.852, 43.7], ["M9", 244.852, 45.7], ["M9", 244.852, 47.7], ["M9", 244.852, 77.7], ["M9", 244.852, 79.7], ["M9", 244.852, 81.7],
               ["M9", 244.852, 83.7], ["M9", 244.852, 85.7], ["M9", 244.852, 87.7], ["M9", 244.852, 89.7], ["M9", 244.852, 91.7], ["M9", 244.852, 93.7],
               ["M9", 244.852, 95.7], ["M9", 244.852, 97.7], ["M9", 288.052, 27.7], ["M9", 288.052, 29.7], ["M9", 288.052, 31.7], ["M9", 288.052, 33.7],
               ["M9", 288.052, 35.7], ["M9", 288.052, 37.7], ["M9", 288.052, 39.7], ["M9", 288.052, 41.7], ["M9", 288.052, 43.7], ["M9", 288.052, 45.7],
               ["M9", 288.052, 47.7], ["M9", 288.052, 77.7], ["M9", 288.052, 79.7], ["M9", 288.052, 81.7], ["M9", 288.052, 83.7], ["M9", 288.052, 85.7],
               ["M9", 288.052, 87.7], ["M9", 288.052, 89.7], ["M9", 288.052, 91.7], ["M9", 288.052, 93.7], ["M9", 288.052, 95.7], ["M9", 288.052, 97.7],
               ["M9", 352.852, 27.7], ["M9", 352.852, 29.7], ["M9", 352.852, 31.7], ["M9", 352.852, 33.7], ["M9", 352.852, 35.7], ["M9", 352.852, 37.7],
               ["M9", 352.852, 39.7], ["M9", 352.852, 41.7], ["M9", 352.852, 43.7], ["M9", 352.852, 45.7], ["M9", 352.852, 47.7], ["M9", 352.852, 77.7],
               ["M9", 352.852, 79.7], ["M9", 352.852, 81.7], ["M9", 352.852, 83.7], ["M9", 352.852, 85.7], ["M9", 352.852, 87.7], ["M9", 352.852, 89.7],
               ["M9", 352.852, 91.7], ["M9", 352.852, 93.7], ["M9", 352.852, 95.7], ["M9", 352.852, 97.7]]
sources.VSS = [["M9", 47.252, 4.7], ["M9", 47.252, 6.7], ["M9", 47.252, 8.7], ["M9", 47.252, 10.7], ["M9", 47.252, 12.7], ["M9", 47.252, 14.7],
               ["M9", 47.252, 16.7], ["M9", 47.252, 18.7], ["M9", 47.252, 20.7], ["M9", 47.252, 22.7], ["M9", 47.252, 52.7], ["M9", 47.252, 54.7],
               ["M9", 47.252, 56.7], ["M9", 47.252, 58.7], ["M9", 47.252, 60.7], ["M9", 47.252, 62.7], ["M9", 47.252, 64.7], ["M9", 47.252, 66.7],
               ["M9", 47.252, 68.7], ["M9", 47.252, 70.7], ["M9", 47.252, 72.7], ["M9", 47.252, 102.7], ["M9", 47.252, 104.7], ["M9", 47.252, 106.7],
               ["M9", 47.252, 108.7], ["M9", 47.252, 110.7], ["M9", 47.252, 112.7], ["M9", 47.252, 114.7], ["M9", 47.252, 116.7], ["M9", 47.252, 118.7],
               ["M9", 47.252, 120.7], ["M9", 47.252, 122.7], ["M9", 90.452, 4.7], ["M9", 90.452, 6.7], ["M9", 90.452, 8.7], ["M9", 90.452, 10.7],
               ["M9", 90.452, 12.7], ["M9", 90.452, 14.7], ["M9", 90.452, 16.7], ["M9", 90.452, 18.7], ["M9", 90.452, 20.7], ["M9", 90.452, 22.7],
               ["M9", 90.452, 52.7], ["M9", 90.452, 54.7], ["M9", 90.452, 56.7], ["M9", 90.452, 58.7], ["M9", 90.452, 60.7], ["M9", 90.452, 62.7],
               ["M9", 90.452, 64.7], ["M9", 90.452, 66.7], ["M9", 90.452, 68.7], ["M9", 90.452, 70.7], ["M9", 90.452, 72.7], ["M9", 90.452, 102.7],
               ["M9", 90.452, 104.7], ["M9", 90.452, 106.7], ["M9", 90.452, 108.7], ["M9", 90.452, 110.7], ["M9", 90.452, 112.7], ["M9", 90.452, 114.7],
               ["M9", 90.452, 116.7], ["M9", 90.452, 118.7], ["M9", 90.452, 120.7], ["M9", 90.452, 122.7], ["M9", 133.652, 4.7], ["M9", 133.652, 6.7],
               ["M9", 133.652, 8.7], ["M9", 133.652, 10.7], ["M9", 133.652, 12.7], ["M9", 133.652, 14.7], ["M9", 133.652, 16.7], ["M9", 133.652, 18.7],
               ["M9", 133.652, 20.7], ["M9", 133.652, 22.7], ["M9", 133.652, 52.7], ["M9", 133.652, 54.7], ["M9", 133.652, 56.7], ["M9", 133.652, 58.7],
               ["M9", 133.652, 60.7], ["M9", 133.652, 62.7], ["M9", 133.652, 64.7], ["M9", 133.652, 66.7], ["M9", 133.652, 68.7], ["M9", 133.652, 70.7],
               ["M9", 133.652, 72.7], ["M9", 133.652, 102.7], ["M9", 133.652, 104.7], ["M9", 133.652, 106.7], ["M9", 133.652, 108.7], ["M9", 133.652, 110.7],
               ["M9", 133.652, 112.7], ["M9", 133.652, 114.7], ["M9", 133.652, 116.7], ["M9", 133.652, 118.7], ["M9", 133.652, 120.7], ["M9", 133.652, 122.7],
               ["M9", 198.452, 4.7], ["M9", 198.452, 6.7], ["M9", 198.452, 8.7], ["M9", 198.452, 10.7], ["M9", 198.452, 12.7], ["M9", 198.452, 14.7],
               ["M9", 198.452, 16.7], ["M9", 198.452, 18.7], ["M9", 198.452, 20.7], ["M9", 198.452, 22.7], ["M9", 198.452, 52.7], ["M9", 198.452, 54.7],
               ["M9", 198.452, 56.7], ["M9", 198.452, 58.7], ["M9", 198.452, 60.7], ["M9", 198.452, 62.7], ["M9", 198.452, 64.7], ["M9", 198.452, 66.7],
               ["M9", 198.452, 68.7], ["M9", 198.452, 70.7], ["M9", 198.452, 72.7], ["M9", 198.452, 102.7], ["M9", 198.452, 104.7], ["M9", 198.452, 106.7],
               ["M9", 198.452, 108.7], ["M9", 198.452, 110.7], ["M9", 198.452, 112.7], ["M9", 198.452, 114.7], ["M9", 198.452, 116.7], ["M9", 198.452, 118.7],
               ["M9", 198.452, 120.7], ["M9", 198.452, 122.7], ["M9", 241.652, 4.7], ["M9", 241.652, 6.7], ["M9", 241.652, 8.7], ["M9", 241.652, 10.7],
               ["M9", 241.652, 12.7], ["M9", 241.652, 14.7], ["M9", 241.652, 16.7], ["M9", 241.652, 18.7], ["M9", 241.652, 20.7], ["M9", 241.652, 22.7],
               ["M9", 241.652, 52.7], ["M9", 241.652, 54.7], ["M9", 241.652, 56.7], ["M9", 241.652, 58.7], ["M9", 241.652, 60.7], ["M9", 241.652, 62.7],
               ["M9", 241.652, 64.7], ["M9", 241.652, 66.7], ["M9", 241.652, 68.7], ["M9", 241.652, 70.7], ["M9", 241.652, 72.7], ["M9", 241.652, 102.7],
               ["M9", 241.652, 104.7], ["M9", 241.652, 106.7], ["M9", 241.652, 108.7], ["M9", 241.652, 110.7], ["M9", 241.652, 112.7], ["M9", 241.652, 114.7],
               ["M9", 241.652, 116.7], ["M9", 241.652, 118.7], ["M9", 241.652, 120.7], ["M9", 241.652, 122.7], ["M9", 284.852, 4.7], ["M9", 284.852, 6.7],
               ["M9", 284.852, 8.7], ["M9", 284.852, 10.7], ["M9", 284.852, 12.7], ["M9", 284.852, 14.7], ["M9", 284.852, 16.7], ["M9", 284.852, 18.7],
               ["M9", 284.852, 20.7], ["M9", 284.852, 22.7], ["M9", 284.852, 52.7], ["M9", 284.852, 54.7], ["M9", 284.852, 56.7], ["M9", 284.852, 58.7],
               ["M9", 284.852, 60.7], ["M9", 284.852, 62.7], ["M9", 284.852, 64.7], ["M9", 284.852, 66.7], ["M9", 284.852, 68.7], ["M9", 284.852, 70.7],
               ["M9", 284.852, 72.7], ["M9", 284.852, 102.7], ["M9", 284.852, 104.7], ["M9", 284.852, 106.7], ["M9", 284.852, 108.7], ["M9", 284.852, 110.7],
               ["M9", 284.852, 112.7], ["M9", 284.852, 114.7], ["M9", 284.852, 116.7], ["M9", 284.852, 118.7], ["M9", 284.852, 120.7], ["M9", 284.852, 122.7],
               ["M9", 349.652, 4.7], ["M9", 349.652, 6.7], ["M9", 349.652, 8.7], ["M9", 349.652, 10.7], ["M9", 349.652, 12.7], ["M9", 349.652, 14.7],
               ["M9", 349.652, 16.7], ["M9", 349.652, 18.7], ["M9", 349.652, 20.7], ["M9", 349.652, 22.7], ["M9", 349.652, 52.7], ["M9", 349.652, 54.7],
               ["M9", 349.652, 56.7], ["M9", 349.652, 58.7], ["M9", 349.652, 60.7], ["M9", 349.652, 62.7], ["M9", 349.652, 64.7], ["M9", 349.652, 66.7],
               ["M9", 349.652, 68.7], ["M9", 349.652, 70.7], ["M9", 349.652, 72.7], ["M9", 349.652, 102.7], ["M9", 349.652, 104.7], ["M9", 349.652, 106.7],
               ["M9", 349.652, 108.7], ["M9", 349.652, 110.7], ["M9", 349.652, 112.7], ["M9", 349.652, 114.7], ["M9", 349.652, 116.7], ["M9", 349.652, 118.7],
               ["M9", 349.652, 120.7], ["M9", 349.652, 122.7]]
