source constraints/periods.sdc

create_clock -name clk_dp -period $clk_dp_period [get_ports clk_dp]
set_clock_uncertainty -setup $clk_dp_setup_uncertainty [get_clocks clk_dp]
set_clock_uncertainty -hold 8 [get_clocks clk_dp]

create_clock -name clk_obs -period $clk_obs_period [get_ports clk_obs]
set_clock_uncertainty -setup $clk_obs_setup_uncertainty [get_clocks clk_obs]
set_clock_uncertainty -hold 8 [get_clocks clk_obs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their arcs and checks get 10%.
set memories [get_lib_cells {*/fakeregfile_* */fakeram_* */fakeram7_*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories
