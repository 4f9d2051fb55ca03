# Compact outline (release 1.3): release 1.1's function, netlist and clocks at
# 1.125 GHz, laid out afresh in a 1.5:1 die at least 15% smaller
# (Architecture, Compact outline). Its design file is release 1.1's (make
# mute-src), and its bumps are written from its own routed DEF by
# scripts/bump_sources.py (make compact-layout checks them).
include = ["signoff/charleston_compact.limits.toml", "signoff/bumps_compact.toml", "signoff/charleston.common.toml", "signoff/charleston.modes.toml"]
design = "build/mute/design.json"

[files]
synth = "build/mute/synth/charleston.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

# The neighbours' routes across the row keep their order: every port stays on
# its edge of release 1.1's final layout, in the same order along that edge.
# Outline, pin positions, cells and wires are the derivative's own.
[frozen]
start = "build/mute/flow/final.def"
keep = ["ports", "pin_order"]
reason = "the SoC's shorter row keeps the order of the neighbours' routes across it; the outline and pin positions are new by design"

# hand-off views of the derivative, as make compact-views writes them
[[rebuilt]]
committed = "views/compact/charleston.lef"
built = "build/compact/views/charleston.lef"

[[rebuilt]]
committed = "views/compact/charleston_*.lib"
built = "build/compact/views/charleston_*.lib"

[[rebuilt]]
committed = "views/compact/charleston_*.sdc"
built = "build/compact/views/charleston_*.sdc"
