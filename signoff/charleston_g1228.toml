# Speed grade G1228: release 1.1's function at clk_dp 1.2288 GHz and clk_obs
# 614.4 MHz, laid out afresh in release 1.1's outline with release 1.1's pins
# (Architecture, Speed grade G1228). make g1228-src writes the design file:
# release 1.1's patched sources with the grade's clocks, and the bench at the
# grade's period.
include = ["signoff/charleston_g1228.limits.toml", "signoff/bumps.toml", "signoff/charleston.common.toml"]
design = "build/g1228/design.json"

[files]
synth = "build/g1228/synth/charleston.v"
def = "build/g1228/flow/final.def"
gds = "build/g1228/flow/final.gds"

# the grade's constraints: its clock figures, then each mode's shared ones
[[mode]]
name = "func"
sdc = ["constraints/g1228/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1228/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/g1228/capture.sdc"]

# the workload run, which the design file gives the grade's period
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The SoC drops the grade into release 1.1's slot: ports, pin shapes and
# places, their order along each edge and the outline stay as release 1.1's
# final layout has them. Cells and wires are the grade's own.
[frozen]
start = "build/mute/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes release 1.1's slot in the SoC's floorplan and bump map"

# hand-off views of the grade, as make g1228-views writes them
[[rebuilt]]
committed = "views/g1228/charleston.lef"
built = "build/g1228/views/charleston.lef"

[[rebuilt]]
committed = "views/g1228/charleston_*.lib"
built = "build/g1228/views/charleston_*.lib"

[[rebuilt]]
committed = "views/g1228/charleston_*.sdc"
built = "build/g1228/views/charleston_*.sdc"

# the grade's abstract is release 1.1's, so the SoC keeps its slot
[[rebuilt]]
committed = "views/charleston.lef"
built = "build/g1228/views/charleston.lef"
