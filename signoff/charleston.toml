include = ["signoff/charleston.limits.toml", "signoff/bumps.toml", "signoff/charleston.common.toml", "signoff/charleston.modes.toml"]
design = "design.json"

[files]
synth = "build/synth/charleston.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
