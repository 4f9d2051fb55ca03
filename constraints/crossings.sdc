# clk_dp and clk_obs are asynchronous. Each path between them ends at a
# two-stage synchronizer or carries data that is held until a synchronized
# toggle has passed, so it gets a bound of one clk_dp period instead of a
# check, and no hold check. The handshake toggles are cleared late enough in
# a reset that the other side sees the reset first, given this bound on the
# toggles and on each reset synchronizer's output (Clocking section,
# Handshake crossings).
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_clocks clk_dp] -to [get_clocks clk_obs]
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks clk_dp]
set_false_path -hold -from [get_clocks clk_dp] -to [get_clocks clk_obs]
set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_dp]

# The resets are asserted asynchronously and released through their
# synchronizers. Their pins get a bound of one period of their own clock,
# which keeps the forced-low valids and the synchronizers' asynchronous pins
# well inside the 20 ns minimum reset, and no hold check. The clear edge of
# the handshake toggles counts on this bound too.
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_ports rst_dp_n]
set_max_delay $clk_obs_period -ignore_clock_latency -from [get_ports rst_obs_n]
set_false_path -hold -from [get_ports {rst_dp_n rst_obs_n}]

# test_capture_sel changes only while scan_en is high, so it is static while
# the controllers read it. It gets a bound of one clk_dp period and no hold
# check.
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_ports test_capture_sel]
set_false_path -hold -from [get_ports test_capture_sel]

# The drive and status valids are gated by the asynchronous copy of the
# clk_dp reset. Its assertion is bounded above through rst_dp_n. Its release
# comes from the second synchronizer stage while the valid registers are still
# clear (assertion valid_clear_at_release in dse_branch and dse_ingress), so
# that clock-to-output path has no timing meaning.
set_false_path -from [get_pins {u_rst_dp?u_stage2/CLK}] -to [get_ports {drv_*_tvalid sts_tvalid}]
