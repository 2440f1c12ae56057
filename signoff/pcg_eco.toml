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

# the base's routed database, from which only the patch may differ
[frozen]
start = "$build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_translation_cache.permission_fault_event*", "u_cfg_decoder.status_permission_fault*"]
reason = "the two registers of the permission rule are new sinks, each on an existing clock leaf net"

# the patch's own size
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
