source constraints/clocks.sdc

# At-speed capture holds test_mode high and scan_en low. test_capture_sel
# stays free, so that both domains are timed through their root gates.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The controllers' select registers load test_mode and scan_en on every
# falling edge, so they hold the fast side of the clock muxes in this mode.
source constraints/select.sdc
set_case_analysis 0 $select

source constraints/ports.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc

# Outside shift the chain inputs reach only the scan flops' SI pins, which
# scan_en deselects, and the tester holds them low.
set_case_analysis 0 [get_ports scan_in*]

# Outside shift each scan_out shows the last flop of its chain, which nothing
# outside reads, so it gets a bound of one clk_dp period instead of a budget.
# Before the scan flops are swapped in, scan_out is tied low and has no path.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]]} {
    set_max_delay $clk_dp_period -ignore_clock_latency -to [get_ports scan_out*]
}
