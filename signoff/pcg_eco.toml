include = ["signoff/pcg_eco.limits.toml", "signoff/pcg_common.toml"]
design = "$build/eco/design.json"

# the build folder of make's BUILD, for runs on another build: -D build=FOLDER
[vars]
build = "build"

# the ECO revision: its resynthesized RTL, and the base's routed database with the patch
[files]
synth = "$build/eco/synth/pcg.v"
def = "$build/eco/flow/results/final.def"
gds = "$build/eco/flow/results/final.gds"

# The base's routed database, from which only the change's wiring on M1 to M4 may differ: no cell is added,
# moved or resized, and the masks of the base layers and of M5 to M7 stay as they are.
[frozen]
start = "$build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "a metal-only change on the base's spare cells, routed on M1 to M4 and their vias"

# the change's own size: spares rewired, none added or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
