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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another"

# clock-domain crossings of the plan's crossing table

[[crossing]]
scheme = "synchroniser"
from = ["u_control.request_toggle", "u_obs_capture.done_toggle"]
reason = "capture request toggle to clk_obs and done toggle to clk_dp, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_dp.u_stage2", "u_rst_obs.u_stage2"]
reason = "reset state of each domain, into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_dp_n", "rst_obs_n"]
to = ["u_rst_dp.u_stage1", "u_rst_dp.u_stage2", "u_rst_obs.u_stage1", "u_rst_obs.u_stage2"]
reason = "pin resets, asserted asynchronously and released through two-stage reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_control.observation_delay_held"]
reason = "OBS_DELAY is held from the capture request to done and read only after the synchronized request"

[[crossing]]
scheme = "static"
from = ["test_capture_sel"]
reason = "the tester changes test_capture_sel only in shift mode and holds it through each capture"
