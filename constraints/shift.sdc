source constraints/clocks.sdc

# Scan shift holds test_mode and scan_en high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The controllers' select registers load test_mode and scan_en on every
# falling edge, so they hold the scan side of the clock muxes in this mode and
# scan_clk reaches every register behind them.
source constraints/select.sdc
set_case_analysis 1 $select

source constraints/ports.sdc
source constraints/scan.sdc

# data ports while the whole chip shifts
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 2000 [get_ports {s_axis_* obs_t*}]
set_input_delay {*}$tester -min 0 [get_ports {s_axis_* obs_t*}]
set_output_delay {*}$tester -max 2000 [get_ports {sts_* drv_*}]
set_output_delay {*}$tester -min 0 [get_ports {sts_* drv_*}]

source constraints/crossings.sdc

# The root gates' pulse enables are launched by the raw fast clocks and reach
# gates that scan_clk drives in this mode. Those gates are held open by their
# test enable, so the enables are not sampled while shifting. They get a
# bound of one period of their own clock and no hold check.
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_clocks clk_dp] -to [get_clocks scan_clk]
set_max_delay $clk_obs_period -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {clk_dp clk_obs}] -to [get_clocks scan_clk]
