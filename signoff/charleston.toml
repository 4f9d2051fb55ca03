include = ["signoff/charleston.limits.toml", "signoff/bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/charleston.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The tester's budgets on every data port in shift mode, where scan_clk
# clocks all registers.
[[timing.port]]
name = ["scan_in*", "scan_out*", "s_axis_*", "sts_*", "drv_*", "obs_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chain wiring are added after the floorplan"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
