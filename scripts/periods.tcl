set period_grade_script [file join [file dirname [file normalize [info script]]] grade.py]
set period_clocks {clk_dp clk_obs}

# periods of the grade's one periods file in ps, read as the build reads them
proc grade_periods { file } {
  global period_grade_script period_clocks
  set periods {}
  foreach clock $period_clocks {
    dict set periods $clock [exec python3 $period_grade_script value $file ${clock}_period]
  }
  return $periods
}

proc period_text { periods } {
  set items {}
  foreach clock [dict keys $periods] {
    lappend items [format "%s %.3f ps" $clock [dict get $periods $clock]]
  }
  return [join $items ", "]
}

# clocks of FOUND that are missing or differ from the grade's by more than
# rounding, as text
proc period_differences { expected found } {
  set differences {}
  dict for {clock period} $expected {
    if { ![dict exists $found $clock] } {
      lappend differences "no $clock"
    } elseif { abs([dict get $found $clock] - $period) > 0.0005 } {
      lappend differences [format "%s %.3f ps against %.3f ps" $clock [dict get $found $clock] $period]
    }
  }
  return $differences
}

# periods of the clocks as the timer holds them after read_sdc, in ps
proc timer_periods {} {
  global period_clocks
  set periods {}
  foreach clock $period_clocks {
    set object [get_clocks -quiet $clock]
    if { $object ne "" } {
      dict set periods $clock [expr { [$object period] * 1e12 }]
    }
  }
  return $periods
}

# Periods that an SDC gives to create_clock, for a check without a design.
# Every other command of the constraints is a no-op here, and a command
# that fails on that is skipped, so only the clock definitions count. The
# project's constraints are in ps, the time unit of the libraries.
proc sdc_periods { file } {
  set reader [interp create]
  $reader hide exit
  $reader eval {
    set sdc_clocks {}

    proc create_clock { args } {
      global sdc_clocks
      set name ""
      set period ""
      for { set index 0 } { $index < [llength $args] } { incr index } {
        switch -- [lindex $args $index] {
          -name { set name [lindex $args [incr index]] }
          -period { set period [lindex $args [incr index]] }
          -waveform { incr index }
        }
      }
      if { $name ne "" && [string is double -strict $period] } {
        dict set sdc_clocks $name $period
      }
    }

    proc unknown { args } {
      return ""
    }

    proc source { file } {
      set channel [open $file r]
      set text [read $channel]
      close $channel
      set command ""
      foreach line [split $text "\n"] {
        append command $line "\n"
        if { ![info complete $command] } {
          continue
        }
        set code [catch { uplevel #0 $command }]
        set command ""
        if { $code == 2 } {
          break
        }
      }
    }
  }
  $reader eval [list source $file]
  set periods [$reader eval { set sdc_clocks }]
  interp delete $reader
  return $periods
}
