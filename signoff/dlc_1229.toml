include = "signoff/dlc_1229.design.toml"
design = "design.json"

# IMPLEMENTATION
[files]
synth = "build/synth/dlc.v"
def = "build/views/dlc.def"
gds = "build/views/dlc.gds"

# ABSTRACT OF RELEASE 2.1
# The grade drops into the place of releases 2.0 to 2.2, so its abstract and
# pin table must equal the committed views of release 2.1: outline, pins and
# their order.
[[rebuilt]]
committed = "views/dlc.lef"
built = "build/views/dlc.lef"

[[rebuilt]]
committed = "views/dlc_pins.rst"
built = "build/views/dlc_pins.rst"

# TARGETS OF THE GRADE
# Hold at FF keeps 8 ps in both modes, because the chip's flat analysis
# reads hold 4 to 6 ps lower than the block alone.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008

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
