include = "signoff/dlc.design.toml"
name = "dlc-metal1"
design = "build/eco_bench/design_signoff.json"

# IMPLEMENTATION
# Release 2.2, the first metal revision of release 2.1: the change file
# eco/metal1.change made with spare cells on release 2.1's routed layout
# (make revision). RTL, model, bench and cases are the patched copies in
# build/eco_bench, and the netlist is the patched RTL synthesized with the
# release's settings (make eco-synth).
[files]
synth = "build/eco_synth/dlc.v"
def = "build/eco/metal1/views/dlc.def"
gds = "build/eco/metal1/views/dlc.gds"

# FROZEN
[frozen]
start = "build/views/dlc.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only revision of the released layout: spare cells placed with release 2.1 are wired in with metal and vias alone, so every cell keeps its master and place and the pins and outline stay; the logic changes with the patched RTL"

# HAND-OFF VIEWS OF THE REVISION
# The abstract and pin table are those of release 2.1. Liberty and
# constraints of the revision are committed in views/metal1.
[[rebuilt]]
committed = "views/dlc.lef"
built = "build/eco/metal1/views/dlc.lef"

[[rebuilt]]
committed = "views/dlc_pins.rst"
built = "build/eco/metal1/views/dlc_pins.rst"

[[rebuilt]]
committed = "views/metal1/dlc_*.lib"
built = "build/eco/metal1/views/dlc_*.lib"

[[rebuilt]]
committed = "views/metal1/dlc_func.sdc"
built = "build/eco/metal1/views/dlc_func.sdc"

[[rebuilt]]
committed = "views/metal1/dlc_shift.sdc"
built = "build/eco/metal1/views/dlc_shift.sdc"

# TARGETS OF THE REVISION
# Those of release 2.1, and no cell added or removed.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.045

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008

[[goal]]
figure = "placed_cells"
min = 58908
max = 58908

[[goal]]
figure = "router_violations"
max = 0

# FAULTS OF THE REVISION
# A metal revision may change no base layer: an unused spare resized in the
# revision's DEF must fail the frozen comparison with release 2.1.
[[fault]]
name = "revision_spare_resized"
build = "python3 tests/faults/damage_spare.py resize build/eco/metal1/views/dlc.def build/eco/metal1/views/dlc.def spare_g020_inv_1 INVx2_ASAP7_75t_L"
fails = "frozen"
needs = ["build/eco/metal1/views/dlc.def"]

# The own checks run on the revision's views, not on those of release 2.1:
# a spare deleted from the revision's GDS, and a memory clock pin loaded in
# its SPEF. The spare check finds the abutting cells at the deleted spare's
# placement and names the spare as resized. The revision's DEF is taken as it stands (-o), since its rule
# would make the change again.
[[fault]]
name = "revision_spare_deleted"
build = "python3 tests/faults/damage_spare.py gds build/eco/metal1/views/dlc.gds build/eco/metal1/views/dlc.gds spare_g040_xor2_0 build/eco/metal1/views/dlc.def"
command = "make -o build/eco/metal1/views/dlc.def revision-spares"
says = "FAIL dlc.gds: resized spare_g040_xor2_0"
needs = ["build/eco/metal1/views/dlc.def", "build/eco/metal1/views/dlc.v", "build/eco/metal1/views/dlc.gds",
         "build/flow/place.def"]
release = true

[[fault]]
name = "revision_memory_clock_loaded"
build = "python3 tests/faults/load_net.py build/eco/metal1/views/dlc.spef build/eco/metal1/views/dlc.spef u_ifft/u_delay11/u_macro clk 0.15"
command = "make skew CHECKS_DIR=build/eco/metal1/checks CHECK_LAYOUT_DEF=build/eco/metal1/views/dlc.def CHECK_SPEF=build/eco/metal1/views/dlc.spef"
says = "FAIL skew"
needs = ["build/eco/metal1/views/dlc.def", "build/eco/metal1/views/dlc.spef"]
release = true
