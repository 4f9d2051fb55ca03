# Compact outline: the release 1.1 function at 1.125 GHz in a 1.5:1 outline
# at least 15% smaller than release 1.1's.
kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeregfile_64x64 = 1.2, fakeregfile_128x64 = 1.5, fakeram_256x64 = 2.5, fakeram7_64x256 = 3.5 }

[[timing.clock]]
name = "clk_dp"
modes = ["func", "shift", "capture"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_obs"
modes = ["func", "shift", "capture"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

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

# At least 15% less than release 1.1's 42,306 um2, still 1.5:1.
[[goal]]
figure = "die_area_um2"
max = 35960
