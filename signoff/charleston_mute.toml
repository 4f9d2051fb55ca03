# Release 1.1: release 1.0 with the MUTE register, laid out afresh in release
# 1.0's footprint. The patched sources are eco/mute.patch applied to a copy
# (make mute-src).
include = ["signoff/charleston.limits.toml", "signoff/bumps.toml", "signoff/charleston.common.toml", "signoff/charleston.modes.toml"]
design = "build/mute/design.json"

[files]
synth = "build/mute/synth/charleston.v"
def = "build/mute/flow/final.def"
gds = "build/mute/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 takes release 1.0's place in the SoC: the same outline, ports, pins and pin order"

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
