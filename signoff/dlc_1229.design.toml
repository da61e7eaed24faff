include = "signoff/dlc_1229.limits.toml"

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
sdc = ["constraints/dlc_1229_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlc_1229_shift.sdc"]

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
# Written by scripts/power_sources.py from the bump sites over the stage 7 and 8 delay memories
# VDD bumps: x = 48.886 + 50k, y = 37.760, 87.760
# VSS bumps: x = 48.886 + 50k, y = 12.960, 62.960, 112.960
sources.VDD = [["M9", 50.452, 27.8], ["M9", 50.452, 29.8], ["M9", 50.452, 31.8], ["M9", 50.452, 33.8], ["M9", 50.452, 35.8], ["M9", 50.452, 37.8],
               ["M9", 50.452, 39.8], ["M9", 50.452, 41.8], ["M9", 50.452, 43.8], ["M9", 50.452, 45.8], ["M9", 50.452, 47.8], ["M9", 50.452, 77.8],
               ["M9", 50.452, 79.8], ["M9", 50.452, 81.8], ["M9", 50.452, 83.8], ["M9", 50.452, 85.8], ["M9", 50.452, 87.8], ["M9", 50.452, 89.8],
               ["M9", 50.452, 91.8], ["M9", 50.452, 93.8], ["M9", 50.452, 95.8], ["M9", 50.452, 97.8], ["M9", 93.652, 27.8], ["M9", 93.652, 29.8],
               ["M9", 93.652, 31.8], ["M9", 93.652, 33.8], ["M9", 93.652, 35.8], ["M9", 93.652, 37.8], ["M9", 93.652, 39.8], ["M9", 93.652, 41.8],
               ["M9", 93.652, 43.8], ["M9", 93.652, 45.8], ["M9", 93.652, 47.8], ["M9", 93.652, 77.8], ["M9", 93.652, 79.8], ["M9", 93.652, 81.8],
               ["M9", 93.652, 83.8], ["M9", 93.652, 85.8], ["M9", 93.652, 87.8], ["M9", 93.652, 89.8], ["M9", 93.652, 91.8], ["M9", 93.652, 93.8],
               ["M9", 93.652, 95.8], ["M9", 93.652, 97.8], ["M9", 147.652, 27.8], ["M9", 147.652, 29.8], ["M9", 147.652, 31.8], ["M9", 147.652, 33.8],
               ["M9", 147.652, 35.8], ["M9", 147.652, 37.8], ["M9", 147.652, 39.8], ["M9", 147.652, 41.8], ["M9", 147.652, 43.8], ["M9", 147.652, 45.8],
               ["M9", 147.652, 47.8], ["M9", 147.652, 77.8], ["M9", 147.652, 79.8], ["M9", 147.652, 81.8], ["M9", 147.652, 83.8], ["M9", 147.652, 85.8],
               ["M9", 147.652, 87.8], ["M9", 147.652, 89.8], ["M9", 147.652, 91.8], ["M9", 147.652, 93.8], ["M9", 147.652, 95.8], ["M9", 147.652, 97.8],
               ["M9", 201.652, 27.8], ["M9", 201.652, 29.8], ["M9", 201.652, 31.8], ["M9", 201.652, 33.8], ["M9", 201.652, 35.8], ["M9", 201.652, 37.8],
               ["M9", 201.652, 39.8], ["M9", 201.652, 41.8], ["M9", 201.652, 43.8], ["M9", 201.652, 45.8], ["M9", 201.652, 47.8], ["M9", 201.652, 77.8],
               ["M9", 201.652, 79.8], ["M9", 201.652, 81.8], ["M9", 201.652, 83.8], ["M9", 201.652, 85.8], ["M9", 201.652, 87.8], ["M9", 201.652, 89.8],
               ["M9", 201.652, 91.8], ["M9", 201.652, 93.8], ["M9", 201.652, 95.8], ["M9", 201.652, 97.8], ["M9", 244.852, 27.8], ["M9", 244.852, 29.8],
               ["M9", 244.852, 31.8], ["M9", 244.852, 33.8], ["M9", 244.852, 35.8], ["M9", 244.852, 37.8], ["M9", 244.852, 39.8], ["M9", 244.852, 41.8],
               ["M9", 244.852, 43.8], ["M9", 244.852, 45.8], ["M9", 244.852, 47.8], ["M9", 244.852, 77.8], ["M9", 244.852, 79.8], ["M9", 244.852, 81.8],
               ["M9", 244.852, 83.8], ["M9", 244.852, 85.8], ["M9", 244.852, 87.8], ["M9", 244.852, 89.8], ["M9", 244.852, 91.8], ["M9", 244.852, 93.8],
               ["M9", 244.852, 95.8], ["M9", 244.852, 97.8], ["M9", 298.852, 27.8], ["M9", 298.852, 29.8], ["M9", 298.852, 31.8], ["M9", 298.852, 33.8],
               ["M9", 298.852, 35.8], ["M9", 298.852, 37.8], ["M9", 298.852, 39.8], ["M9", 298.852, 41.8], ["M9", 298.852, 43.8], ["M9", 298.852, 45.8],
               ["M9", 298.852, 47.8], ["M9", 298.852, 77.8], ["M9", 298.852, 79.8], ["M9", 298.852, 81.8], ["M9", 298.852, 83.8], ["M9", 298.852, 85.8],
               ["M9", 298.852, 87.8], ["M9", 298.852, 89.8], ["M9", 298.852, 91.8], ["M9", 298.852, 93.8], ["M9", 298.852, 95.8], ["M9", 298.852, 97.8],
               ["M9", 352.852, 27.8], ["M9", 352.852, 29.8], ["M9", 352.852, 31.8], ["M9", 352.852, 33.8], ["M9", 352.852, 35.8], ["M9", 352.852, 37.8],
               ["M9", 352.852, 39.8], ["M9", 352.852, 41.8], ["M9", 352.852, 43.8], ["M9", 352.852, 45.8], ["M9", 352.852, 47.8], ["M9", 352.852, 77.8],
               ["M9", 352.852, 79.8], ["M9", 352.852, 81.8], ["M9", 352.852, 83.8], ["M9", 352.852, 85.8], ["M9", 352.852, 87.8], ["M9", 352.852, 89.8],
               ["M9", 352.852, 91.8], ["M9", 352.852, 93.8], ["M9", 352.852, 95.8], ["M9", 352.852, 97.8]]
sources.VSS = [["M9", 47.252, 5.0], ["M9", 47.252, 7.0], ["M9", 47.252, 9.0], ["M9", 47.252, 11.0], ["M9", 47.252, 13.0], ["M9", 47.252, 15.0],
               ["M9", 47.252, 17.0], ["M9", 47.252, 19.0], ["M9", 47.252, 21.0], ["M9", 47.252, 23.0], ["M9", 47.252, 53.0], ["M9", 47.252, 55.0],
               ["M9", 47.252, 57.0], ["M9", 47.252, 59.0], ["M9", 47.252, 61.0], ["M9", 47.252, 63.0], ["M9", 47.252, 65.0], ["M9", 47.252, 67.0],
               ["M9", 47.252, 69.0], ["M9", 47.252, 71.0], ["M9", 47.252, 73.0], ["M9", 47.252, 103.0], ["M9", 47.252, 105.0], ["M9", 47.252, 107.0],
               ["M9", 47.252, 109.0], ["M9", 47.252, 111.0], ["M9", 47.252, 113.0], ["M9", 47.252, 115.0], ["M9", 47.252, 117.0], ["M9", 47.252, 119.0],
               ["M9", 47.252, 121.0], ["M9", 47.252, 123.0], ["M9", 101.252, 5.0], ["M9", 101.252, 7.0], ["M9", 101.252, 9.0], ["M9", 101.252, 11.0],
               ["M9", 101.252, 13.0], ["M9", 101.252, 15.0], ["M9", 101.252, 17.0], ["M9", 101.252, 19.0], ["M9", 101.252, 21.0], ["M9", 101.252, 23.0],
               ["M9", 101.252, 53.0], ["M9", 101.252, 55.0], ["M9", 101.252, 57.0], ["M9", 101.252, 59.0], ["M9", 101.252, 61.0], ["M9", 101.252, 63.0],
               ["M9", 101.252, 65.0], ["M9", 101.252, 67.0], ["M9", 101.252, 69.0], ["M9", 101.252, 71.0], ["M9", 101.252, 73.0], ["M9", 101.252, 103.0],
               ["M9", 101.252, 105.0], ["M9", 101.252, 107.0], ["M9", 101.252, 109.0], ["M9", 101.252, 111.0], ["M9", 101.252, 113.0], ["M9", 101.252, 115.0],
               ["M9", 101.252, 117.0], ["M9", 101.252, 119.0], ["M9", 101.252, 121.0], ["M9", 101.252, 123.0], ["M9", 144.452, 5.0], ["M9", 144.452, 7.0],
               ["M9", 144.452, 9.0], ["M9", 144.452, 11.0], ["M9", 144.452, 13.0], ["M9", 144.452, 15.0], ["M9", 144.452, 17.0], ["M9", 144.452, 19.0],
               ["M9", 144.452, 21.0], ["M9", 144.452, 23.0], ["M9", 144.452, 53.0], ["M9", 144.452, 55.0], ["M9", 144.452, 57.0], ["M9", 144.452, 59.0],
               ["M9", 144.452, 61.0], ["M9", 144.452, 63.0], ["M9", 144.452, 65.0], ["M9", 144.452, 67.0], ["M9", 144.452, 69.0], ["M9", 144.452, 71.0],
               ["M9", 144.452, 73.0], ["M9", 144.452, 103.0], ["M9", 144.452, 105.0], ["M9", 144.452, 107.0], ["M9", 144.452, 109.0], ["M9", 144.452, 111.0],
               ["M9", 144.452, 113.0], ["M9", 144.452, 115.0], ["M9", 144.452, 117.0], ["M9", 144.452, 119.0], ["M9", 144.452, 121.0], ["M9", 144.452, 123.0],
               ["M9", 198.452, 5.0], ["M9", 198.452, 7.0], ["M9", 198.452, 9.0], ["M9", 198.452, 11.0], ["M9", 198.452, 13.0], ["M9", 198.452, 15.0],
               ["M9", 198.452, 17.0], ["M9", 198.452, 19.0], ["M9", 198.452, 21.0], ["M9", 198.452, 23.0], ["M9", 198.452, 53.0], ["M9", 198.452, 55.0],
               ["M9", 198.452, 57.0], ["M9", 198.452, 59.0], ["M9", 198.452, 61.0], ["M9", 198.452, 63.0], ["M9", 198.452, 65.0], ["M9", 198.452, 67.0],
               ["M9", 198.452, 69.0], ["M9", 198.452, 71.0], ["M9", 198.452, 73.0], ["M9", 198.452, 103.0], ["M9", 198.452, 105.0], ["M9", 198.452, 107.0],
               ["M9", 198.452, 109.0], ["M9", 198.452, 111.0], ["M9", 198.452, 113.0], ["M9", 198.452, 115.0], ["M9", 198.452, 117.0], ["M9", 198.452, 119.0],
               ["M9", 198.452, 121.0], ["M9", 198.452, 123.0], ["M9", 252.452, 5.0], ["M9", 252.452, 7.0], ["M9", 252.452, 9.0], ["M9", 252.452, 11.0],
               ["M9", 252.452, 13.0], ["M9", 252.452, 15.0], ["M9", 252.452, 17.0], ["M9", 252.452, 19.0], ["M9", 252.452, 21.0], ["M9", 252.452, 23.0],
               ["M9", 252.452, 53.0], ["M9", 252.452, 55.0], ["M9", 252.452, 57.0], ["M9", 252.452, 59.0], ["M9", 252.452, 61.0], ["M9", 252.452, 63.0],
               ["M9", 252.452, 65.0], ["M9", 252.452, 67.0], ["M9", 252.452, 69.0], ["M9", 252.452, 71.0], ["M9", 252.452, 73.0], ["M9", 252.452, 103.0],
               ["M9", 252.452, 105.0], ["M9", 252.452, 107.0], ["M9", 252.452, 109.0], ["M9", 252.452, 111.0], ["M9", 252.452, 113.0], ["M9", 252.452, 115.0],
               ["M9", 252.452, 117.0], ["M9", 252.452, 119.0], ["M9", 252.452, 121.0], ["M9", 252.452, 123.0], ["M9", 295.652, 5.0], ["M9", 295.652, 7.0],
               ["M9", 295.652, 9.0], ["M9", 295.652, 11.0], ["M9", 295.652, 13.0], ["M9", 295.652, 15.0], ["M9", 295.652, 17.0], ["M9", 295.652, 19.0],
               ["M9", 295.652, 21.0], ["M9", 295.652, 23.0], ["M9", 295.652, 53.0], ["M9", 295.652, 55.0], ["M9", 295.652, 57.0], ["M9", 295.652, 59.0],
               ["M9", 295.652, 61.0], ["M9", 295.652, 63.0], ["M9", 295.652, 65.0], ["M9", 295.652, 67.0], ["M9", 295.652, 69.0], ["M9", 295.652, 71.0],
               ["M9", 295.652, 73.0], ["M9", 295.652, 103.0], ["M9", 295.652, 105.0], ["M9", 295.652, 107.0], ["M9", 295.652, 109.0], ["M9", 295.652, 111.0],
               ["M9", 295.652, 113.0], ["M9", 295.652, 115.0], ["M9", 295.652, 117.0], ["M9", 295.652, 119.0], ["M9", 295.652, 121.0], ["M9", 295.652, 123.0],
               ["M9", 349.652, 5.0], ["M9", 349.652, 7.0], ["M9", 349.652, 9.0], ["M9", 349.652, 11.0], ["M9", 349.652, 13.0], ["M9", 349.652, 15.0],
               ["M9", 349.652, 17.0], ["M9", 349.652, 19.0], ["M9", 349.652, 21.0], ["M9", 349.652, 23.0], ["M9", 349.652, 53.0], ["M9", 349.652, 55.0],
               ["M9", 349.652, 57.0], ["M9", 349.652, 59.0], ["M9", 349.652, 61.0], ["M9", 349.652, 63.0], ["M9", 349.652, 65.0], ["M9", 349.652, 67.0],
               ["M9", 349.652, 69.0], ["M9", 349.652, 71.0], ["M9", 349.652, 73.0], ["M9", 349.652, 103.0], ["M9", 349.652, 105.0], ["M9", 349.652, 107.0],
               ["M9", 349.652, 109.0], ["M9", 349.652, 111.0], ["M9", 349.652, 113.0], ["M9", 349.652, 115.0], ["M9", 349.652, 117.0], ["M9", 349.652, 119.0],
               ["M9", 349.652, 121.0], ["M9", 349.652, 123.0]]
