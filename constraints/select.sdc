# The controllers' select registers are found by instance name, and exactly
# two must match, so that no other falling-edge register is forced constant.
set select_cells [get_cells -quiet {u_occ_dp.u_select u_occ_obs.u_select u_occ_dp/u_select u_occ_obs/u_select}]
if { [llength $select_cells] != 2 } {
  error "controller select registers: [llength $select_cells] found, 2 expected"
}
set select [get_pins -of_objects $select_cells -filter "direction == output"]
