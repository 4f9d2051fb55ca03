# Clock figures of speed grade G1228 in ps (Architecture, Speed grade G1228):
# clk_dp at 1.2288 GHz, clk_obs at half of it, setup uncertainty 3% of each
# period. This file is the grade's one source of its periods: the grade's
# constraint files source it first, and the build reads the periods from it
# for the testbench, the power runs, the controller simulations, the scan
# description and the own checks.
set clk_dp_period 813.802
set clk_obs_period 1627.604
set clk_dp_setup_uncertainty 25
set clk_obs_setup_uncertainty 49
