# west edge
set west [at_mean_arrival clk_dp]
set_input_delay {*}$west -max 400 [get_ports s_axis_*]
set_input_delay {*}$west -min 0 [get_ports s_axis_*]
set_output_delay {*}$west -max 400 [get_ports sts_*]
set_output_delay {*}$west -min 0 [get_ports sts_*]

# east edge
set east [at_mean_arrival clk_dp]
set_output_delay {*}$east -max 450 [get_ports drv_*]
set_output_delay {*}$east -min 0 [get_ports drv_*]

# south edge
set south [at_mean_arrival clk_obs]
set_input_delay {*}$south -max 800 [get_ports obs_t*]
set_input_delay {*}$south -min 0 [get_ports obs_t*]
