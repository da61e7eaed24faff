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
