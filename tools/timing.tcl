foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design charleston
read_sdc $::env(TIMING_SDC)

# worst endpoint of each unit and capturing clock
proc unit_of {pin} {
    set name [get_full_name $pin]
    expr {[regexp {^([^./]+)[./]} $name -> unit] ? $unit : "(port)"}
}
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set key [list [unit_of [get_property $path endpoint]] $clock]
    if {![dict exists $worst $key]} {
        dict set worst $key [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-16s %-9s %9s  %s" unit clock slack "from -> to"]
foreach {key value} [lsort -stride 2 -real -index {1 0} $worst] {
    lassign $key unit clock
    lassign $value slack from to
    puts $report [format "%-16s %-9s %9.1f  %s -> %s" $unit $clock $slack $from $to]
}
close $report

report_checks -path_delay max -group_path_count 20 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(TIMING_REPORT)
