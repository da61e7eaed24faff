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

# COMMITTED VIEWS
# make handoff copies these from build/views, where make views writes them.
[[rebuilt]]
committed = "views/dlc.lef"
built = "build/views/dlc.lef"

[[rebuilt]]
committed = "views/dlc_*.lib"
built = "build/views/dlc_*.lib"

[[rebuilt]]
committed = "views/dlc_func.sdc"
built = "build/views/dlc_func.sdc"

[[rebuilt]]
committed = "views/dlc_shift.sdc"
built = "build/views/dlc_shift.sdc"

[[rebuilt]]
committed = "views/dlc_pins.rst"
built = "build/views/dlc_pins.rst"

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
               ["M9", 50.452, 91.7], ["M9", 50.452, 93.7], ["M9", 50.452, 95.7], ["M9", 50.452, 97.7], ["M9", 104.452, 27.7], ["M9", 104.452, 29.7],
               ["M9", 104.452, 31.7], ["M9", 104.452, 33.7], ["M9", 104.452, 35.7], ["M9", 104.452, 37.7], ["M9", 104.452, 39.7], ["M9", 104.452, 41.7],
               ["M9", 104.452, 43.7], ["M9", 104.452, 45.7], ["M9", 104.452, 47.7], ["M9", 104.452, 77.7], ["M9", 104.452, 79.7], ["M9", 104.452, 81.7],
               ["M9", 104.452, 83.7], ["M9", 104.452, 85.7], ["M9", 104.452, 87.7], ["M9", 104.452, 89.7], ["M9", 104.452, 91.7], ["M9", 104.452, 93.7],
               ["M9", 104.452, 95.7], ["M9", 104.452, 97.7], ["M9", 147.652, 27.7], ["M9", 147.652, 29.7], ["M9", 147.652, 31.7], ["M9", 147.652, 33.7],
               ["M9", 147.652, 35.7], ["M9", 147.652, 37.7], ["M9", 147.652, 39.7], ["M9", 147.652, 41.7], ["M9", 147.652, 43.7], ["M9", 147.652, 45.7],
               ["M9", 147.652, 47.7], ["M9", 147.652, 77.7], ["M9", 147.652, 79.7], ["M9", 147.652, 81.7], ["M9", 147.652, 83.7], ["M9", 147.652, 85.7],
               ["M9", 147.652, 87.7], ["M9", 147.652, 89.7], ["M9", 147.652, 91.7], ["M9", 147.652, 93.7], ["M9", 147.652, 95.7], ["M9", 147.652, 97.7],
               ["M9", 201.652, 27.7], ["M9", 201.652, 29.7], ["M9", 201.652, 31.7], ["M9", 201.652, 33.7], ["M9", 201.652, 35.7], ["M9", 201.652, 37.7],
               ["M9", 201.652, 39.7], ["M9", 201.652, 41.7], ["M9", 201.652, 43.7], ["M9", 201.652, 45.7], ["M9", 201.652, 47.7], ["M9", 201.652, 77.7],
               ["M9", 201.652, 79.7], ["M9", 201.652, 81.7], ["M9", 201.652, 83.7], ["M9", 201.652, 85.7], ["M9", 201.652, 87.7], ["M9", 201.652, 89.7],
               ["M9", 201.652, 91.7], ["M9", 201.652, 93.7], ["M9", 201.652, 95.7], ["M9", 201.652, 97.7], ["M9", 255.652, 27.7], ["M9", 255.652, 29.7],
               ["M9", 255.652, 31.7], ["M9", 255.652, 33.7], ["M9", 255.652, 35.7], ["M9", 255.652, 37.7], ["M9", 255.652, 39.7], ["M9", 255.652, 41.7],
               ["M9", 255.652, 43.7], ["M9", 255.652, 45.7], ["M9", 255.652, 47.7], ["M9", 255.652, 77.7], ["M9", 255.652, 79.7], ["M9", 255.652, 81.7],
               ["M9", 255.652, 83.7], ["M9", 255.652, 85.7], ["M9", 255.652, 87.7], ["M9", 255.652, 89.7], ["M9", 255.652, 91.7], ["M9", 255.652, 93.7],
               ["M9", 255.652, 95.7], ["M9", 255.652, 97.7], ["M9", 298.852, 27.7], ["M9", 298.852, 29.7], ["M9", 298.852, 31.7], ["M9", 298.852, 33.7],
               ["M9", 298.852, 35.7], ["M9", 298.852, 37.7], ["M9", 298.852, 39.7], ["M9", 298.852, 41.7], ["M9", 298.852, 43.7], ["M9", 298.852, 45.7],
               ["M9", 298.852, 47.7], ["M9", 298.852, 77.7], ["M9", 298.852, 79.7], ["M9", 298.852, 81.7], ["M9", 298.852, 83.7], ["M9", 298.852, 85.7],
               ["M9", 298.852, 87.7], ["M9", 298.852, 89.7], ["M9", 298.852, 91.7], ["M9", 298.852, 93.7], ["M9", 298.852, 95.7], ["M9", 298.852, 97.7],
               ["M9", 352.852, 27.7], ["M9", 352.852, 29.7], ["M9", 352.852, 31.7], ["M9", 352.852, 33.7], ["M9", 352.852, 35.7], ["M9", 352.852, 37.7],
               ["M9", 352.852, 39.7], ["M9", 352.852, 41.7], ["M9", 352.852, 43.7], ["M9", 352.852, 45.7], ["M9", 352.852, 47.7], ["M9", 352.852, 77.7],
               ["M9", 352.852, 79.7], ["M9", 352.852, 81.7], ["M9", 352.852, 83.7], ["M9", 352.852, 85.7], ["M9", 352.852, 87.7], ["M9", 352.852, 89.7],
               ["M9", 352.852, 91.7], ["M9", 352.852, 93.7], ["M9", 352.852, 95.7], ["M9", 352.852, 97.7]]
sources.VSS = [["M9", 47.252, 4.7], ["M9", 47.252, 6.7], ["M9", 47.252, 8.7], ["M9", 47.252, 10.7], ["M9", 47.252, 12.7], ["M9", 47.252, 14.7],
               ["M9", 47.252, 16.7], ["M9", 47.252, 18.7], ["M9", 47.252, 20.7], ["M9", 47.252, 22.7], ["M9", 47.252, 52.7], ["M9", 47.252, 54.7],
               ["M9", 47.252, 56.7], ["M9", 47.252, 58.7], ["M9", 47.252, 60.7], ["M9", 47.252, 62.7], ["M9", 47.252, 64.7], ["M9", 47.252, 66.7],
               ["M9", 47.252, 68.7], ["M9", 47.252, 70.7], ["M9", 47.252, 72.7], ["M9", 47.252, 102.7], ["M9", 47.252, 104.7], ["M9", 47.252, 106.7],
               ["M9", 47.252, 108.7], ["M9", 47.252, 110.7], ["M9", 47.252, 112.7], ["M9", 47.252, 114.7], ["M9", 47.252, 116.7], ["M9", 47.252, 118.7],
               ["M9", 47.252, 120.7], ["M9", 47.252, 122.7], ["M9", 101.252, 4.7], ["M9", 101.252, 6.7], ["M9", 101.252, 8.7], ["M9", 101.252, 10.7],
               ["M9", 101.252, 12.7], ["M9", 101.252, 14.7], ["M9", 101.252, 16.7], ["M9", 101.252, 18.7], ["M9", 101.252, 20.7], ["M9", 101.252, 22.7],
               ["M9", 101.252, 52.7], ["M9", 101.252, 54.7], ["M9", 101.252, 56.7], ["M9", 101.252, 58.7], ["M9", 101.252, 60.7], ["M9", 101.252, 62.7],
               ["M9", 101.252, 64.7], ["M9", 101.252, 66.7], ["M9", 101.252, 68.7], ["M9", 101.252, 70.7], ["M9", 101.252, 72.7], ["M9", 101.252, 102.7],
               ["M9", 101.252, 104.7], ["M9", 101.252, 106.7], ["M9", 101.252, 108.7], ["M9", 101.252, 110.7], ["M9", 101.252, 112.7], ["M9", 101.252, 114.7],
               ["M9", 101.252, 116.7], ["M9", 101.252, 118.7], ["M9", 101.252, 120.7], ["M9", 101.252, 122.7], ["M9", 155.252, 4.7], ["M9", 155.252, 6.7],
               ["M9", 155.252, 8.7], ["M9", 155.252, 10.7], ["M9", 155.252, 12.7], ["M9", 155.252, 14.7], ["M9", 155.252, 16.7], ["M9", 155.252, 18.7],
               ["M9", 155.252, 20.7], ["M9", 155.252, 22.7], ["M9", 155.252, 52.7], ["M9", 155.252, 54.7], ["M9", 155.252, 56.7], ["M9", 155.252, 58.7],
               ["M9", 155.252, 60.7], ["M9", 155.252, 62.7], ["M9", 155.252, 64.7], ["M9", 155.252, 66.7], ["M9", 155.252, 68.7], ["M9", 155.252, 70.7],
               ["M9", 155.252, 72.7], ["M9", 155.252, 102.7], ["M9", 155.252, 104.7], ["M9", 155.252, 106.7], ["M9", 155.252, 108.7], ["M9", 155.252, 110.7],
               ["M9", 155.252, 112.7], ["M9", 155.252, 114.7], ["M9", 155.252, 116.7], ["M9", 155.252, 118.7], ["M9", 155.252, 120.7], ["M9", 155.252, 122.7],
               ["M9", 198.452, 4.7], ["M9", 198.452, 6.7], ["M9", 198.452, 8.7], ["M9", 198.452, 10.7], ["M9", 198.452, 12.7], ["M9", 198.452, 14.7],
               ["M9", 198.452, 16.7], ["M9", 198.452, 18.7], ["M9", 198.452, 20.7], ["M9", 198.452, 22.7], ["M9", 198.452, 52.7], ["M9", 198.452, 54.7],
               ["M9", 198.452, 56.7], ["M9", 198.452, 58.7], ["M9", 198.452, 60.7], ["M9", 198.452, 62.7], ["M9", 198.452, 64.7], ["M9", 198.452, 66.7],
               ["M9", 198.452, 68.7], ["M9", 198.452, 70.7], ["M9", 198.452, 72.7], ["M9", 198.452, 102.7], ["M9", 198.452, 104.7], ["M9", 198.452, 106.7],
               ["M9", 198.452, 108.7], ["M9", 198.452, 110.7], ["M9", 198.452, 112.7], ["M9", 198.452, 114.7], ["M9", 198.452, 116.7], ["M9", 198.452, 118.7],
               ["M9", 198.452, 120.7], ["M9", 198.452, 122.7], ["M9", 252.452, 4.7], ["M9", 252.452, 6.7], ["M9", 252.452, 8.7], ["M9", 252.452, 10.7],
               ["M9", 252.452, 12.7], ["M9", 252.452, 14.7], ["M9", 252.452, 16.7], ["M9", 252.452, 18.7], ["M9", 252.452, 20.7], ["M9", 252.452, 22.7],
               ["M9", 252.452, 52.7], ["M9", 252.452, 54.7], ["M9", 252.452, 56.7], ["M9", 252.452, 58.7], ["M9", 252.452, 60.7], ["M9", 252.452, 62.7],
               ["M9", 252.452, 64.7], ["M9", 252.452, 66.7], ["M9", 252.452, 68.7], ["M9", 252.452, 70.7], ["M9", 252.452, 72.7], ["M9", 252.452, 102.7],
               ["M9", 252.452, 104.7], ["M9", 252.452, 106.7], ["M9", 252.452, 108.7], ["M9", 252.452, 110.7], ["M9", 252.452, 112.7], ["M9", 252.452, 114.7],
               ["M9", 252.452, 116.7], ["M9", 252.452, 118.7], ["M9", 252.452, 120.7], ["M9", 252.452, 122.7], ["M9", 306.452, 4.7], ["M9", 306.452, 6.7],
               ["M9", 306.452, 8.7], ["M9", 306.452, 10.7], ["M9", 306.452, 12.7], ["M9", 306.452, 14.7], ["M9", 306.452, 16.7], ["M9", 306.452, 18.7],
               ["M9", 306.452, 20.7], ["M9", 306.452, 22.7], ["M9", 306.452, 52.7], ["M9", 306.452, 54.7], ["M9", 306.452, 56.7], ["M9", 306.452, 58.7],
               ["M9", 306.452, 60.7], ["M9", 306.452, 62.7], ["M9", 306.452, 64.7], ["M9", 306.452, 66.7], ["M9", 306.452, 68.7], ["M9", 306.452, 70.7],
               ["M9", 306.452, 72.7], ["M9", 306.452, 102.7], ["M9", 306.452, 104.7], ["M9", 306.452, 106.7], ["M9", 306.452, 108.7], ["M9", 306.452, 110.7],
               ["M9", 306.452, 112.7], ["M9", 306.452, 114.7], ["M9", 306.452, 116.7], ["M9", 306.452, 118.7], ["M9", 306.452, 120.7], ["M9", 306.452, 122.7],
               ["M9", 349.652, 4.7], ["M9", 349.652, 6.7], ["M9", 349.652, 8.7], ["M9", 349.652, 10.7], ["M9", 349.652, 12.7], ["M9", 349.652, 14.7],
               ["M9", 349.652, 16.7], ["M9", 349.652, 18.7], ["M9", 349.652, 20.7], ["M9", 349.652, 22.7], ["M9", 349.652, 52.7], ["M9", 349.652, 54.7],
               ["M9", 349.652, 56.7], ["M9", 349.652, 58.7], ["M9", 349.652, 60.7], ["M9", 349.652, 62.7], ["M9", 349.652, 64.7], ["M9", 349.652, 66.7],
               ["M9", 349.652, 68.7], ["M9", 349.652, 70.7], ["M9", 349.652, 72.7], ["M9", 349.652, 102.7], ["M9", 349.652, 104.7], ["M9", 349.652, 106.7],
               ["M9", 349.652, 108.7], ["M9", 349.652, 110.7], ["M9", 349.652, 112.7], ["M9", 349.652, 114.7], ["M9", 349.652, 116.7], ["M9", 349.652, 118.7],
               ["M9", 349.652, 120.7], ["M9", 349.652, 122.7]]

# FAULTS
[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/skip_scan_flop.py build/views/dlc.v build/views/dlc.v"
command = "make scan-shift SCAN_NETLIST=build/views/dlc.v"
says = "SCAN FAIL: 1 of 16 chains"
needs = ["build/views/dlc.v"]

[[fault]]
name = "slvt_buffers"
build = "python3 tests/faults/swap_to_slvt.py build/views/dlc.def build/views/dlc.def"
command = "make check-cells CHECK_FLOORPLAN_DEF=build/flow/floorplan.def CHECK_LAYOUT_DEF=build/views/dlc.def"
says = "FAIL SLVT is"
needs = ["build/flow/floorplan.def", "build/views/dlc.def"]

[[fault]]
name = "memory_clock_loaded"
build = "python3 tests/faults/load_net.py build/views/dlc.spef build/views/dlc.spef u_ifft/u_delay11/u_macro clk 0.15"
command = "make skew CHECK_LAYOUT_DEF=build/views/dlc.def CHECK_SPEF=build/views/dlc.spef"
says = "FAIL skew"
needs = ["build/views/dlc.def", "build/views/dlc.spef"]
release = true

[[fault]]
name = "enable_flag_loaded"
build = "python3 tests/faults/load_net.py build/views/dlc.spef build/views/dlc.spef 'u_enable/run_ifft_rams$_SDFF_PP0_' QN 0.08"
command = "make enable-slack CHECK_LAYOUT_DEF=build/views/dlc.def CHECK_SPEF=build/views/dlc.spef"
says = "misses by"
needs = ["build/views/dlc.def", "build/views/dlc.spef"]
release = true

# The placed DEF has a rule of its own that would rebuild the layout from the
# RTL, so make is told to take it as it stands (-o).
[[fault]]
name = "memory_off_edge"
build = "python3 tests/faults/lift_macro.py build/flow/place.def build/flow/place.def u_egress/u_prefix/u_macro 5.4"
command = "make -o build/flow/place.def check-floorplan PLACED_DEF=build/flow/place.def"
says = "is not flush with the north or south core edge"
needs = ["build/flow/place.def"]

[[fault]]
name = "memory_unpowered"
build = "python3 tests/faults/drop_supply.py build/flow/place.def build/flow/place.def u_ifft/u_delay9/u_macro VDD"
command = "make -o build/flow/place.def check-place PLACED_DEF=build/flow/place.def"
says = "VDD is not connected"
needs = ["build/flow/place.def"]

[[fault]]
name = "handoff_budget_moved"
build = "tclsh tests/faults/handoff_damage.tcl build/views/dlc_func.sdc egress_in 0.5"
command = "make check-handoff-sdc"
says = "differs by 0.50 ps"
needs = ["build/views/dlc.v", "build/views/dlc.spef", "build/views/dlc_func.sdc"]

[[fault]]
name = "liberty_hold_raised"
build = "python3 tests/faults/raise_hold.py build/views/dlc_ff.lib build/views/dlc_ff.lib sym_ 60"
command = "make check-handoff-liberty"
says = "breaks the budget"
needs = ["build/views/dlc.v", "build/views/dlc.spef", "build/views/dlc.lef", "build/views/dlc_ss.lib",
         "build/views/dlc_tt.lib", "build/views/dlc_ff.lib"]

[[fault]]
name = "pin_moved"
build = "python3 tests/faults/move_pin.py build/views/dlc.lef build/views/dlc.lef clk 0.216"
command = "make check-abstract"
says = "FAIL pin moved or missing"
needs = ["build/views/dlc.lef"]
