# Speed grade G1228: the release 1.1 function at 1.2288 GHz (clk_dp) and
# 614.4 MHz (clk_obs), in the outline of release 1.1.
kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# The specification's per-macro figures scaled with the clock (x 1.0923).
[power]
corner = "SS"
macro_mw = { fakeregfile_64x64 = 1.32, fakeregfile_128x64 = 1.64, fakeram_256x64 = 2.74, fakeram7_64x256 = 3.83 }

# Setup uncertainty 3% of the period, hold 8 ps.
[[timing.clock]]
name = "clk_dp"
modes = ["func", "shift", "capture"]
period_ns = 0.813802
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_obs"
modes = ["func", "shift", "capture"]
period_ns = 1.627604
uncertainty_ns = [0.008, 0.049]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Edge budgets as in the 1.125 GHz grade: the SoC's floorplan and the
# routes across the row to the neighbours are unchanged.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["sts_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["drv_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["drv_*"]
load_ff = 20

[[timing.port]]
name = ["obs_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_update_cycles"
max = 12000

[[goal]]
figure = "bench_drive_latency_cycles"
max = 20

[[goal]]
figure = "bench_drive_per_kcycle"
min = 1000

# The outline of release 1.1: 251.910 x 167.940 um.
[[goal]]
figure = "die_area_um2"
max = 42306
