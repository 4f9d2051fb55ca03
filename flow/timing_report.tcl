if { ![info exists ::timing_stage] } {
  set ::timing_stage place
}

# routed stages come with extracted parasitics already read
switch $::timing_stage {
  place - cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
}

set report [open $::env(REPORTS_DIR)/clock_slack_$::timing_stage.rpt w]
puts $report [format "%-10s %-6s %-6s %10s %10s %8s" clock check corner wns_ps tns_ps failing]
# setup at the slow corner, hold at the fast one
foreach {check corner} {max slow min fast} {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set worst 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay $check -scenes $corner -group_path_count 1] {
      set worst [get_property $path slack]
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay $check -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set total [expr { $total + $slack }]
      incr failing
    }
    set line [format "%-10s %-6s %-6s %10.1f %10.1f %8d" $clock \
      [expr { $check == "max" ? "setup" : "hold" }] $corner $worst $total $failing]
    puts $report $line
    puts "clock slack $::timing_stage: $line"
  }
}
close $report
