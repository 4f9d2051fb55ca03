set insertion_limit_ps 350.0
set skew_limit_ps 80.0

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set project [file normalize [setting CHECK_PROJECT [pwd]]]
set work [file normalize [setting CHECK_DIR $project/build/checks/clock_tree]]
set platform [setting CHECK_PLATFORM $::env(FLOW_HOME)/platforms/asap7]
set modes [setting CHECK_MODES {func shift capture}]
set corners {SS FF}
set constraints [setting CHECK_CONSTRAINTS constraints]
set periods_file [setting CHECK_PERIODS constraints/periods.sdc]
source [file join [file dirname [file normalize [info script]]] periods.tcl]

# one session for each mode and corner
proc run_scene { mode corner } {
  global project work platform constraints periods_file

  set libraries {}
  set dated {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} $dated {
      set name $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib
      lappend libraries {*}[glob -nocomplain $name $name.gz]
    }
  }
  lappend libraries {*}[glob $platform/lib/NLDM/fake*.lib]
  foreach library $libraries {
    read_liberty $library
  }

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef [glob $platform/lef/fake*.lef] {
    read_lef $lef
  }

  set def [setting CHECK_DEF ""]
  set netlist [setting CHECK_NETLIST ""]
  if { $def ne "" } {
    read_def [file normalize $def]
  } elseif { $netlist ne "" } {
    read_verilog [file normalize $netlist]
    link_design charleston
    puts "note: netlist without placement"
  } else {
    error "no layout: set CHECK_DEF"
  }

  # every logic instance must have a timing view, or its clock pin drops out
  set blind 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if { [regexp {^(FILLER|DECAP|TAPCELL)} $master] } {
      continue
    }
    if { [get_lib_cells -quiet -of_objects $inst] eq "" } {
      puts "error: $master ([get_full_name $inst]) has no timing view"
      incr blind
    }
  }
  if { $blind } {
    error "$blind instances without a timing view"
  }

  set parasitics [setting CHECK_SPEF_$corner ""]
  if { $parasitics eq "estimate" } {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
  } elseif { $parasitics eq "none" } {
    puts "note: no parasitics"
  } elseif { $parasitics ne "" && [file exists $parasitics] } {
    read_spef [file normalize $parasitics]
  } else {
    error "no parasitics for $corner: set CHECK_SPEF_$corner"
  }

  set_thread_count 1
  cd $project
  set sdc $constraints/$mode.sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max > /dev/null
  set results [open $work/$mode.$corner.tsv w]

  set differences [period_differences [grade_periods $periods_file] [timer_periods]]
  if { [llength $differences] } {
    puts $results "error\t$sdc disagrees with $periods_file: [join $differences {, }]"
  } else {
    puts $results "period\t$sdc"
  }

  # The timer passes no rising edge through a clock gate whose enable or test
  # enable is held at 1, which case analysis does to the root gates in shift
  # mode and to the free branches in func mode. Those pins are released, so
  # the gate passes both edges as the cell does.
  set held {}
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if { ![get_property $pin is_clock] && [sta::pin_sim_logic_value $pin] eq "1" } {
        lappend held $pin
      }
    }
  }
  if { [llength $held] } {
    set_logic_dc $held
    report_worst_slack -max > /dev/null
    puts "note: [llength $held] clock-gate enables held at 1 released"
  }

  set scale [expr { [sta::time_ui_sta 1.0] / 1e-12 }]

  # clock-path slew limits as the timer holds them
  set limits {}
  write_sdc -no_timestamp -digits 4 $work/$mode.$corner.sdc
  set channel [open $work/$mode.$corner.sdc r]
  set written [read $channel]
  close $channel
  foreach line [split $written "\n"] {
    if { [regexp {^set_max_transition\s+-clock_path\s+(\S+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> value clocks] } {
      foreach clock $clocks {
        dict set limits $clock [expr { $value * $scale }]
      }
    } elseif { [regexp {^set_max_transition.*-clock_path} $line] } {
      error "unread slew limit: $line"
    }
  }

  # trace each clock from its port through the timing graph: wires and
  # combinational arcs (buffers, the mux, clock gates) lead on, register
  # clock pins end the walk
  set tree {}
  set clocked {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if { $sources eq "" } {
      continue
    }
    set edge_time(^) [expr { [sta::time_sta_ui [lindex [$clock waveform] 0]] * $scale }]
    set edge_time(v) [expr { [sta::time_sta_ui [lindex [$clock waveform] 1]] * $scale }]
    set queue {}
    foreach source $sources {
      lappend queue [list $source 0 -]
    }
    set seen {}
    set sinks 0
    set next 0
    while { $next < [llength $queue] } {
      lassign [lindex $queue $next] pin gates root
      incr next
      set pin_name [get_full_name $pin]
      if { [dict exists $seen $pin_name] } {
        continue
      }
      dict set seen $pin_name 1
      dict lappend tree $pin_name $name
      set pin_object($pin_name) $pin

      if { [get_property $pin is_register_clock] } {
        set active {}
        foreach edge [get_timing_edges -from $pin] {
          set role [$edge role]
          if { $role in {"Reg Clk to Q" "Latch En to Q" setup} } {
            foreach arc [$edge timing_arcs] {
              lappend active [expr { [$arc from_edge_name] eq "rise" ? "r" : "f" }]
            }
          }
        }
        set active [lsort -unique $active]
        if { $active eq "" } {
          puts $results "error\tno active edge at $pin_name"
          continue
        }

        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set latency ""
        foreach line [split [string trim $text] "\n"] {
          if { ![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> from sense rise_early rise_late fall_early fall_late] } {
            puts $results "error\tunread arrival line at $pin_name: $line"
            continue
          }
          if { $from ne $name } {
            continue
          }
          foreach transition $active {
            set late [expr { $transition eq "r" ? $rise_late : $fall_late }]
            if { $late ne "---" } {
              set value [expr { $late * $scale - $edge_time($sense) }]
              if { $latency eq "" || $value > $latency } {
                set latency $value
              }
            }
          }
        }
        dict incr clocked $pin_name 0
        if { $latency ne "" } {
          puts $results [format "sink\t%s\t%s\t%s\t%.2f\t%d\t%s" $name $pin_name [join $active ""] $latency $gates $root]
          dict incr clocked $pin_name
          incr sinks
        }
        continue
      }

      set gate [expr { ![$pin is_top_level_port] && [get_property [$pin instance] is_clock_gate] }]
      if { $gate && $root eq "-" } {
        set root [get_full_name [$pin instance]]
      }
      set vertex [lindex [$pin vertices] end]
      set edges [$vertex out_edge_iterator]
      while { [$edges has_next] } {
        set edge [$edges next]
        if { [$edge role] in {wire combinational} } {
          lappend queue [list [$edge to_pin] [expr { $gates + ([$edge role] eq "combinational" && $gate) }] $root]
        }
      }
      $edges finish
    }
    puts $results "clock\t$name\t$sinks"
  }

  # a sink that no clock reaches in this mode has lost its tree
  dict for {pin_name count} $clocked {
    if { $count == 0 } {
      puts $results "error\tno clock arrives at $pin_name"
    }
  }

  # slew at every pin of the walked tree, against the tightest limit of the
  # clocks that reach it
  set checked 0
  dict for {pin_name clocks} $tree {
    set limit ""
    foreach clock $clocks {
      if { [dict exists $limits $clock] } {
        set value [dict get $limits $clock]
        if { $limit eq "" || $value < $limit } {
          set limit $value
        }
      }
    }
    if { $limit eq "" } {
      continue
    }
    set pin $pin_object($pin_name)
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if { $value ne "" } {
        set slew [expr { max($slew, $value * $scale) }]
      }
    }
    incr checked
    if { $slew > $limit } {
      puts $results [format "slew\t%s\t%.2f\t%.2f" $pin_name $slew $limit]
    }
  }
  puts $results "slew_pins\t$checked\t[llength [dict keys $limits]]"
  puts $results "end"
  close $results
}

if { [info exists ::env(CLOCK_TREE_SCENE)] } {
  if { [catch { run_scene {*}$::env(CLOCK_TREE_SCENE) } message] } {
    puts "error: $message"
    puts $::errorInfo
    exit 1
  }
  exit 0
}

file mkdir $work
set script [file normalize [info script]]
set timeout [setting CHECK_TIMEOUT 1800]

if { [catch { grade_periods $periods_file } expected] } {
  puts "FAIL period: cannot read $periods_file: $expected"
  puts "0 passed, 1 failed"
  exit 1
}
puts "period: [period_text $expected] from $periods_file"

# three sessions at a time, one corner after the other
set failures {}
foreach corner $corners {
  set running {}
  foreach mode $modes {
    file delete $work/$mode.$corner.tsv
    set ::env(CLOCK_TREE_SCENE) [list $mode $corner]
    set command "exec timeout $timeout openroad -no_init -no_splash -exit '$script' > '$work/$mode.$corner.log' 2>&1"
    dict set running $mode [open |[list sh -c $command] r]
  }
  unset ::env(CLOCK_TREE_SCENE)
  dict for {mode channel} $running {
    read $channel
    if { [catch { close $channel } message] } {
      lappend failures "$mode $corner: session failed, see $work/$mode.$corner.log"
    }
  }
}

# gather
set passed 0
set failed 0
set sinks {}
set reached {}
set slews {}
set slew_pins {}
set agreeing {}
foreach corner $corners {
  foreach mode $modes {
    if { [file exists $work/$mode.$corner.log] } {
      set channel [open $work/$mode.$corner.log r]
      foreach line [split [read $channel] "\n"] {
        if { [string match "note: *" $line] } {
          puts "$mode $corner $line"
        }
      }
      close $channel
    }
    set file $work/$mode.$corner.tsv
    if { ![file exists $file] } {
      lappend failures "$mode $corner: no results"
      continue
    }
    set channel [open $file r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if { [lindex $lines end] ne "end" } {
      lappend failures "$mode $corner: results cut short"
      continue
    }
    foreach line [lrange $lines 0 end-1] {
      set fields [split $line "\t"]
      switch -- [lindex $fields 0] {
        sink {
          lassign $fields - clock pin edge latency gates root
          set key [list $clock $corner]
          dict lappend sinks $key [list $mode $pin $latency $gates $root]
        }
        clock {
          lassign $fields - clock count
          dict set reached [list $clock $corner $mode] $count
        }
        slew {
          lassign $fields - pin slew limit
          dict lappend slews [list $mode $corner] [list $pin $slew $limit]
        }
        slew_pins {
          lassign $fields - count limited
          dict set slew_pins [list $mode $corner] [list $count $limited]
        }
        period {
          dict set agreeing [lindex $fields 1] 1
        }
        error {
          lappend failures "$mode $corner: [lindex $fields 1]"
        }
        default {
          lappend failures "$mode $corner: unread result line: $line"
        }
      }
    }
  }
}

if { [dict size $agreeing] } {
  puts "period: the same in [join [dict keys $agreeing] {, }]"
}

# insertion and skew for each clock and corner, the worst mode taken
foreach key [lsort [dict keys $sinks]] {
  lassign $key clock corner
  set insertion 0.0
  set worst ""
  set skew ""
  foreach mode $modes {
    set tree {}
    set controllers {}
    foreach item [dict get $sinks $key] {
      lassign $item sink_mode pin latency gates root
      if { $sink_mode ne $mode } {
        continue
      }
      if { $gates > 0 } {
        dict lappend controllers [lindex [split $root .] 0] $latency
      }
      if { $latency > $insertion } {
        set insertion $latency
        set worst "$pin in $mode"
      }
      if { $gates > 0 } {
        lappend tree $latency
      }
    }
    if { [llength $tree] } {
      set spread [expr { [tcl::mathfunc::max {*}$tree] - [tcl::mathfunc::min {*}$tree] }]
      puts [format "%s %s %s: %d sinks behind a clock gate, %.1f to %.1f ps" $clock $corner $mode \
        [llength $tree] [tcl::mathfunc::min {*}$tree] [tcl::mathfunc::max {*}$tree]]
      if { $skew eq "" || $spread > $skew } {
        set skew $spread
      }
      if { [dict size $controllers] > 1 } {
        dict for {controller latencies} $controllers {
          puts [format "  behind %s: %d sinks, %.1f to %.1f ps" $controller [llength $latencies] \
            [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
        }
      }
    }
  }
  puts [format "FIGURE clock_insertion_ps_%s_%s %.1f" $clock $corner $insertion]
  puts [format "FIGURE clock_insertion_margin_ps_%s_%s %.1f" $clock $corner [expr { $insertion_limit_ps - $insertion }]]
  if { $insertion <= $insertion_limit_ps } {
    incr passed
  } else {
    incr failed
    puts [format "FAIL insertion %s %s: %.1f ps at %s, limit %.0f" $clock $corner $insertion $worst $insertion_limit_ps]
  }
  if { $skew eq "" } {
    incr failed
    puts "FAIL skew $clock $corner: no sink behind a clock gate in any mode"
    continue
  }
  puts [format "FIGURE clock_skew_ps_%s_%s %.1f" $clock $corner $skew]
  if { $skew <= $skew_limit_ps } {
    incr passed
  } else {
    incr failed
    puts [format "FAIL skew %s %s: %.1f ps, limit %.0f" $clock $corner $skew $skew_limit_ps]
  }
}

# each clock that a mode defines must reach sinks
set found {}
dict for {key count} $reached {
  lassign $key clock corner mode
  dict incr found [list $clock $corner] $count
}
dict for {key count} $found {
  if { $count == 0 } {
    incr failed
    puts "FAIL [join $key]: reaches no sink in any mode"
  }
}

# clock-path slew
foreach corner $corners {
  foreach mode $modes {
    set key [list $mode $corner]
    if { ![dict exists $slew_pins $key] } {
      continue
    }
    lassign [dict get $slew_pins $key] count limited
    if { $limited == 0 } {
      puts "$mode $corner: the constraints set no clock-path slew limit"
      continue
    }
    set over [expr { [dict exists $slews $key] ? [dict get $slews $key] : {} }]
    set worst 0.0
    foreach item $over {
      lassign $item pin slew limit
      set worst [expr { max($worst, $slew) }]
    }
    if { [llength $over] == 0 } {
      puts "$mode $corner: slew within the clock-path limit at $count pins"
      incr passed
    } else {
      incr failed
      puts [format "FAIL slew %s %s: %d of %d clock pins over the limit, worst %.1f ps" $mode $corner [llength $over] $count $worst]
      foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
        lassign $item pin slew limit
        puts [format "  %s %.1f ps (limit %.1f)" $pin $slew $limit]
      }
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
  incr failed
}
puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
