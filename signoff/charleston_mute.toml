# Release 1.1: the MUTE register as a functional ECO on the release 1.0 layout.
# The patched sources are eco/mute.patch applied to a copy (make mute-src).
include = ["signoff/charleston.limits.toml", "signoff/bumps.toml", "signoff/charleston.common.toml", "signoff/charleston.modes.toml"]
design = "build/mute/design.json"

[files]
synth = "build/mute/synth/charleston.v"
def = "build/mute/flow/final.def"
gds = "build/mute/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO adds cells in free sites and routes only the nets that it touches"

# ECO figures, bounded by the plan in runs/eco_mute.rst
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "nets_rerouted"
max = 400

# hand-off views of release 1.1, as make mute-views writes them
[[rebuilt]]
committed = "views/charleston.lef"
built = "build/mute/views/charleston.lef"

[[rebuilt]]
committed = "views/charleston_*.lib"
built = "build/mute/views/charleston_*.lib"

[[rebuilt]]
committed = "views/charleston_*.sdc"
built = "build/mute/views/charleston_*.sdc"
