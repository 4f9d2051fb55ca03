# usage: tclsh scripts/check_periods.tcl plusargs PERIODS
#        tclsh scripts/check_periods.tcl bench PERIODS
#        tclsh scripts/check_periods.tcl compare PERIODS CONSTRAINTS MODE...
#        tclsh scripts/check_periods.tcl ran PERIODS LOG

source [file join [file dirname [file normalize [info script]]] periods.tcl]

proc fail { message } {
  puts "FAIL period: $message"
  exit 1
}

lassign $argv action periods_file
if { $action ni {plusargs bench compare ran} || $periods_file eq "" } {
  puts stderr "usage: tclsh check_periods.tcl plusargs|bench|compare|ran PERIODS ..."
  exit 2
}
if { ![file exists $periods_file] } {
  fail "no periods file at $periods_file"
}
if { [catch { grade_periods $periods_file } expected] } {
  fail "cannot read $periods_file: $expected"
}
set dp_ns [format %.6f [expr { [dict get $expected clk_dp] / 1000.0 }]]
set obs_ns [format %.6f [expr { [dict get $expected clk_obs] / 1000.0 }]]

switch -- $action {
  plusargs {
    puts "+dp_period_ns=$dp_ns +obs_period_ns=$obs_ns"
  }

  bench {
    # the testbench takes clk_dp alone and runs clk_obs at twice its period
    if { abs([dict get $expected clk_obs] - 2.0 * [dict get $expected clk_dp]) > 0.002 } {
      fail "[period_text $expected] in $periods_file, but the testbench runs clk_obs at twice clk_dp"
    }
    puts "+period_ns=$dp_ns"
  }

  compare {
    set folder [lindex $argv 2]
    set modes [lrange $argv 3 end]
    if { $folder eq "" || [llength $modes] == 0 } {
      fail "no constraints folder or mode given"
    }
    puts "period: [period_text $expected] from $periods_file"
    set failed 0
    set agreeing {}
    foreach mode $modes {
      set sdc [file join $folder $mode.sdc]
      if { ![file exists $sdc] } {
        puts "FAIL period: no constraints at $sdc"
        incr failed
        continue
      }
      set differences [period_differences $expected [sdc_periods $sdc]]
      if { [llength $differences] } {
        puts "FAIL period: $sdc disagrees with $periods_file: [join $differences {, }]"
        incr failed
      } else {
        lappend agreeing $sdc
      }
    }
    if { [llength $agreeing] } {
      puts "period: the same in [join $agreeing {, }]"
    }
    exit [expr { $failed > 0 }]
  }

  ran {
    # the testbench's own line, from the plusargs it took
    set log [lindex $argv 2]
    if { $log eq "" || ![file exists $log] } {
      fail "no simulation log at '$log'"
    }
    set channel [open $log r]
    set text [read $channel]
    close $channel
    if { ![regexp -line {^period: clk_dp (\S+) ps, clk_obs (\S+) ps$} $text -> dp obs] } {
      fail "$log gives no period line"
    }
    set differences [period_differences $expected [dict create clk_dp $dp clk_obs $obs]]
    if { [llength $differences] } {
      fail "the simulation in $log disagrees with $periods_file: [join $differences {, }]"
    }
  }
}
