include = "signoff/dlc.design.toml"
design = "design.json"

# IMPLEMENTATION
# The qualification change made with spare cells alone (make spare-eco).
[files]
synth = "build/synth/dlc.v"
def = "build/eco/eco_hold_ends/dlc.def"
gds = "build/eco/eco_hold_ends/dlc.gds"

# FROZEN
# The change only reconnects spares that the release layout already holds.
[frozen]
start = "build/views/dlc.def"
keep = ["base_layers", "pins", "pin_order", "outline", "logic"]
reason = "a metal-only change on the released layout: spare delay cells that were placed with the release are wired ahead of the ends with the least hold slack, so every cell keeps its place, the pins and outline stay, and the function is that of the release with buffers added"
