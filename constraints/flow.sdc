source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/interfaces.sdc
source constraints/scan.sdc
source constraints/crossings.sdc

# scan_en and test_mode stay free here, so every register sees both its fast
# clock and scan_clk, and the layout repairs shift paths too.

# The two kinds of clock meet only at the controllers' muxes, whose select
# register holds one side for a whole mode, so no path at the registers runs
# from one to the other.
set_clock_groups -physically_exclusive -group clk_dp -group scan_clk
set_clock_groups -physically_exclusive -group clk_obs -group scan_clk

# The data ports also carry the shift mode's budgets against scan_clk, which
# reaches the port registers through the controllers, so the layout repairs
# the hold that the shift mode times.
set shift_tester [at_mean_arrival scan_clk]
set_input_delay {*}$shift_tester -max 2000 -add_delay [get_ports {s_axis_* obs_t*}]
set_input_delay {*}$shift_tester -min 0 -add_delay [get_ports {s_axis_* obs_t*}]
set_output_delay {*}$shift_tester -max 2000 -add_delay [get_ports {sts_* drv_*}]
set_output_delay {*}$shift_tester -min 0 -add_delay [get_ports {sts_* drv_*}]

# scan_en switches with the tester's clock
set_input_delay {*}$tester -max 2000 [get_ports scan_en]
set_input_delay {*}$tester -min 0 [get_ports scan_en]

# test_mode is set before a test starts and held through it, so it is static
# while any clock runs. It gets a bound of one clk_dp period and no hold check.
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
