# The modes and the power workload of the 1.125 GHz grade (releases 1.0 and
# 1.1). Speed grade G1228 names its own in signoff/charleston_g1228.toml.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

