source /opt/signoff/sdc.tcl

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# loads
set_load 10 [get_ports {sts_* scan_out*}]
set_load 20 [get_ports drv_*]
