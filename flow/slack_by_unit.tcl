# Endpoint slack of a placed or routed database by unit and by path class,
# for closure plans. Setup at the slow corner only.
#   SLACK_DB       database (placed: estimated wires; routed: SLACK_SPEF)
#   SLACK_LIBS     slow-corner Liberty files
#   SLACK_SDC      the mode's constraints
#   SLACK_SPEF     optional parasitics
#   SLACK_MARGIN   ps; endpoints below it are listed (default 0)
#   SLACK_REPORT   output file
read_db $::env(SLACK_DB)
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
# a routed database has its tree, and port budgets then count from the
# registers' mean arrival; before the tree the clocks stay ideal
set routed [expr { [info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne "" }]
if { $routed } {
  set ::clock_tree_built 1
}
read_sdc $::env(SLACK_SDC)
if { $routed } {
  set_propagated_clock [all_clocks]
  read_spef $::env(SLACK_SPEF)
  set wires "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}
set margin [expr { [info exists ::env(SLACK_MARGIN)] ? $::env(SLACK_MARGIN) : 0 }]

# a unit is the first level of the hierarchy, and the second inside the solver
proc unit_of { name } {
  set parts [split [string map {\\ ""} $name] "./"]
  if { [llength $parts] < 2 } {
    return "(port)"
  }
  if { [lindex $parts 0] eq "u_solver" && [llength $parts] > 2 && [string match u_* [lindex $parts 1]] } {
    return "u_solver.[lindex $parts 1]"
  }
  return [lindex $parts 0]
}

set clock_period [get_property [get_clocks clk_dp] period]
set units {}
set classes {}
set total 0
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set clock [get_property $path endpoint_clock]
  set clock [expr { $clock eq "" ? "none" : [get_name $clock] }]
  set unit [unit_of $end]
  set class "[unit_of $start] -> $unit"
  foreach {table key} [list units [list $unit $clock] classes $class] {
    if { ![dict exists [set $table] $key] } {
      dict set $table $key [list 0 0.0 $slack "$start -> $end"]
    }
    lassign [dict get [set $table] $key] n sum worst example
    dict set $table $key [list [incr n] [expr { $sum + min($slack, 0.0) }] $worst $example]
  }
  incr count
  set total [expr { $total + min($slack, 0.0) }]
}

set report [open $::env(SLACK_REPORT) w]
puts $report "setup at the slow corner, $wires; clk_dp period [format %.3f $clock_period] ps; endpoints below $margin ps: $count, negative sum [format %.1f $total] ps"
puts $report ""
puts $report [format "%-22s %-9s %7s %10s %9s  %s" unit clock count tns_ps wns_ps "worst path"]
foreach {key value} [lsort -stride 2 -real -index {1 2} $units] {
  lassign $key unit clock
  lassign $value n sum worst example
  puts $report [format "%-22s %-9s %7d %10.1f %9.1f  %s" $unit $clock $n $sum $worst $example]
}
puts $report ""
puts $report [format "%-44s %7s %10s %9s" "class (start unit -> end unit)" count tns_ps wns_ps]
foreach {key value} [lsort -stride 2 -real -index {1 2} $classes] {
  lassign $value n sum worst example
  puts $report [format "%-44s %7d %10.1f %9.1f" $key $n $sum $worst]
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 6 -fields {fanout cap slew} -digits 1 >> $::env(SLACK_REPORT)
puts "slack by unit: $count endpoints below $margin ps, written to $::env(SLACK_REPORT)"
