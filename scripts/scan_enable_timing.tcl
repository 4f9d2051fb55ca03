proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set project [file normalize [setting CHECK_PROJECT [pwd]]]
set work [file normalize [setting CHECK_DIR $project/build/checks/scan_enable]]
set platform [setting CHECK_PLATFORM $::env(FLOW_HOME)/platforms/asap7]
set budget_ps [setting CHECK_SCAN_EN_BUDGET 2000]
set corners {SS FF}
set constraints [setting CHECK_CONSTRAINTS constraints]
set periods_file [setting CHECK_PERIODS constraints/periods.sdc]
source [file join [file dirname [file normalize [info script]]] periods.tcl]

# scan_en and the scan enable pins behind its buffer tree
proc scan_enable_loads {} {
  set loads {}
  set buffers 0
  set queue [list [get_nets scan_en]]
  if { [lindex $queue 0] eq "" } {
    error "no net on scan_en"
  }
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      set cell [get_lib_cells -quiet -of_objects $inst]
      if { $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
        incr buffers
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend queue [get_nets -of_objects $output]
        }
      } else {
        lappend loads $pin
      }
    }
  }
  return [list $buffers $loads]
}

# early or late arrival of a rise or fall at a pin from one clock edge
proc arrival { pin source transition bound } {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach line [split [string trim $text] "\n"] {
    if { [regexp {^\((\S+ [\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> from rise_early rise_late fall_early fall_late] } {
      if { $from eq $source } {
        set value [set ${transition}_$bound]
        if { $value eq "---" } {
          break
        }
        return $value
      }
    }
  }
  error "no $bound arrival of a $transition from ($source) at [get_full_name $pin]"
}

# worst path to each scan enable pin, kept where the capturing clock is CLOCK
proc measure { results scenario clock pins transition } {
  set scale 1e12
  set ends [find_timing_paths -${transition}_from [get_ports scan_en] -to $pins -path_delay max \
    -group_path_count [expr { [llength $pins] + 10 }] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count 0
  foreach end $ends {
    if { [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock } {
      continue
    }
    set path [$end path]
    set start [$path start_path]
    set tree [expr { ([$path arrival] - [$start arrival]) * $scale }]
    set window [expr { ([$end data_required_time] - [$start arrival]) * $scale }]
    puts $results [format "pin\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $scenario $clock [get_full_name [$end pin]] \
      $tree $window [expr { [$end slack] * $scale }]]
    incr count
  }
  return $count
}

proc run_scene { mode corner } {
  global project work platform budget_ps constraints periods_file

  set dated {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} $dated {
      set name $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib
      foreach library [glob -nocomplain $name $name.gz] {
        read_liberty $library
      }
    }
  }
  foreach library [glob $platform/lib/NLDM/fake*.lib] {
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
  if { $def eq "" || ![file exists $def] } {
    error "no layout: set CHECK_DEF"
  }
  read_def [file normalize $def]
  set parasitics [setting CHECK_SPEF_$corner ""]
  if { $parasitics eq "estimate" } {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
  } elseif { $parasitics ne "" && [file exists $parasitics] } {
    read_spef [file normalize $parasitics]
  } else {
    error "no parasitics for $corner: set CHECK_SPEF_$corner"
  }

  set_thread_count 2
  cd $project
  set sdc $constraints/$mode.sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]

  set results [open $work/$mode.$corner.tsv w]
  set differences [period_differences [grade_periods $periods_file] [timer_periods]]
  if { [llength $differences] } {
    puts $results "error\t$sdc disagrees with $periods_file: [join $differences {, }]"
    puts $results "end"
    close $results
    return
  }
  puts $results "period\t$sdc"
  lassign [scan_enable_loads] buffers loads
  set pins {}
  set others {}
  foreach pin $loads {
    if { [get_property $pin lib_pin_name] eq "SE" } {
      lappend pins $pin
    } else {
      lappend others "[get_full_name $pin] ([get_property [$pin instance] ref_name])"
    }
  }
  puts $results "tree\t$buffers\t[llength $pins]\t[join $others { }]"
  if { [llength $pins] == 0 } {
    error "scan_en reaches no scan enable pin"
  }

  if { $mode eq "capture" } {
    # The controller's select register loads scan_en's fall on a falling
    # edge, and its first capture pulse comes FIRST_EDGE rising edges later.
    # The fall is launched as late as that register still takes it, so the
    # input delay is its clock latency less the data delay from the port.
    foreach {clock controller first_edge} [setting SCAN_EN_CAPTURES ""] {
      set select [get_cells -quiet -filter "ref_name =~ DFFL*" $controller.*]
      if { [llength $select] != 1 } {
        error "no single select register in $controller"
      }
      set_input_delay 0 -clock $clock -clock_fall [get_ports scan_en]
      set latency [arrival [get_pins -of_objects $select -filter "lib_pin_name == CLK"] "$clock v" fall late]
      set data [arrival [get_pins -of_objects $select -filter "lib_pin_name == D"] "$clock v" fall early]
      set delay [expr { $latency - $data }]
      set_input_delay $delay -clock $clock -clock_fall [get_ports scan_en]
      set_multicycle_path -setup $first_edge -from [get_ports scan_en] -to [get_clocks $clock]
      set falling [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]
      puts $results [format "select\t%s\t%s\t%.1f\t%.1f\t%d" $clock [get_full_name $select] \
        [expr { $latency - $falling }] [expr { $data - $falling }] $first_edge]
      set found [measure $results capture $clock $pins fall]
      puts $results "pins\tcapture\t$clock\t$found"
    }
  } else {
    # The next scan_clk edge comes GAP after scan_en rises, and the rise
    # reaches the port within the input budget. Both count from the mean
    # scan_clk arrival at the registers, as the tester budgets do.
    # the root gates' test enables are held at 1 here, which would stop scan_clk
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
      puts "note: [llength $held] clock-gate enables held at 1 released"
    }

    set gap_ps [setting SCAN_EN_GAP_PS ""]
    set period [sta::time_sta_ui [[get_clocks scan_clk] period]]
    set tester [at_mean_arrival scan_clk]
    set_input_delay {*}$tester -max [expr { $budget_ps + $period - $gap_ps }] [get_ports scan_en]
    set found [measure $results shift scan_clk $pins rise]
    puts $results "pins\tshift\tscan_clk\t$found"
  }
  puts $results "end"
  close $results
}

if { [info exists ::env(SCAN_EN_SCENE)] } {
  if { [catch { run_scene {*}$::env(SCAN_EN_SCENE) } message] } {
    puts "error: $message"
    puts $::errorInfo
    exit 1
  }
  exit 0
}

if { [catch { grade_periods $periods_file } expected] } {
  puts "FAIL period: cannot read $periods_file: $expected"
  puts "0 passed, 1 failed"
  exit 1
}
puts "period: [period_text $expected] from $periods_file"

# the protocol of the scan description, at the grade's periods
set description [setting CHECK_SCAN_DESCRIPTION ""]
if { ![file exists $description] } {
  puts "FAIL no scan description at '$description'"
  puts "0 passed, 1 failed"
  exit 1
}
set channel [open $description r]
set text [read $channel]
close $channel
set captures {}
set described {}
set gap_ns ""
foreach line [split $text "\n"] {
  set words [split [string trim $line] " "]
  if { [lindex $words 0] eq "capture" && [llength $words] % 2 == 0 } {
    set fields [lrange $words 2 end]
    if { [dict exists $fields controller] && [dict exists $fields first_edge] } {
      lappend captures [lindex $words 1] [dict get $fields controller] [dict get $fields first_edge]
    }
    if { [dict exists $fields period_ns] && [string is double -strict [dict get $fields period_ns]] } {
      dict set described [lindex $words 1] [expr { 1000.0 * [dict get $fields period_ns] }]
    }
  } elseif { [lindex $words 0] eq "shift" && [llength $words] % 2 == 1 } {
    set fields [lrange $words 1 end]
    if { [dict exists $fields first_edge_after_scan_en_rise_ns] } {
      set gap_ns [dict get $fields first_edge_after_scan_en_rise_ns]
    }
  }
}
if { [llength $captures] == 0 || $gap_ns eq "" } {
  puts "FAIL no capture or shift protocol in $description"
  puts "0 passed, 1 failed"
  exit 1
}
set differences [period_differences $expected $described]
if { [llength $differences] } {
  puts "FAIL period: $description disagrees with $periods_file: [join $differences {, }]"
  puts "0 passed, 1 failed"
  exit 1
}
set ::env(SCAN_EN_CAPTURES) $captures
set ::env(SCAN_EN_GAP_PS) [expr { 1000.0 * $gap_ns }]

# two sessions at a time, one corner after the other
file mkdir $work
set script [file normalize [info script]]
set timeout [setting CHECK_TIMEOUT 1800]
set failures {}
foreach corner $corners {
  set running {}
  foreach mode {capture shift} {
    file delete $work/$mode.$corner.tsv
    set ::env(SCAN_EN_SCENE) [list $mode $corner]
    set command "exec timeout $timeout openroad -no_init -no_splash -exit '$script' > '$work/$mode.$corner.log' 2>&1"
    dict set running $mode [open |[list sh -c $command] r]
  }
  unset ::env(SCAN_EN_SCENE)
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
set agreeing {}
foreach corner $corners {
  set worst {}
  set counts {}
  set trees {}
  foreach mode {capture shift} {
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
        tree {
          lassign $fields - buffers pin_count others
          dict set trees $mode [list $buffers $pin_count]
          puts "$corner $mode: scan_en reaches $pin_count scan enable pins through $buffers buffers and inverters, other loads: $others"
        }
        select {
          lassign $fields - clock select latency data first_edge
          puts [format "%s %s: %s sees the fall %.1f ps after the port and its clock %.1f ps after the edge, first pulse on rising edge %d" \
            $corner $clock $select $data $latency $first_edge]
        }
        pin {
          lassign $fields - scenario clock pin tree window slack
          set key [list $scenario $clock]
          if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 2] } {
            dict set worst $key [list $pin $tree $slack $window]
          }
          if { ![dict exists $worst [list latest $scenario]] || $tree > [lindex [dict get $worst [list latest $scenario]] 1] } {
            dict set worst [list latest $scenario] [list $pin $tree]
          }
        }
        pins {
          lassign $fields - scenario clock count
          dict incr counts $scenario $count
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

  # every scan enable pin needs its check in both scenarios
  foreach mode {capture shift} {
    if { [dict exists $trees $mode] } {
      set expected [lindex [dict get $trees $mode] 1]
      set found [expr { [dict exists $counts $mode] ? [dict get $counts $mode] : 0 }]
      if { $found != $expected } {
        lappend failures "$mode $corner: $found of $expected scan enable pins timed"
      }
    }
  }

  foreach mode {capture shift} {
    if { [dict exists $worst [list latest $mode]] } {
      lassign [dict get $worst [list latest $mode]] pin tree
      set edge [expr { $mode eq "capture" ? "fall" : "rise" }]
      puts [format "FIGURE scan_enable_%s_ps_%s %.1f" $edge $corner $tree]
      puts [format "  latest %s at %s" $edge $pin]
    }
  }
  dict for {key item} $worst {
    lassign $key scenario clock
    if { $scenario eq "latest" } {
      continue
    }
    lassign $item pin tree slack window
    if { $scenario eq "capture" } {
      puts [format "%s capture on %s: %.1f ps from the fall at the port to the first pulse at %s less setup, arrival %.1f ps" \
        $corner $clock $window $pin $tree]
      puts [format "FIGURE scan_enable_capture_margin_ps_%s_%s %.1f" $clock $corner $slack]
    } else {
      puts [format "%s shift: %.1f ps after the budget from the rise to the next scan_clk edge at %s less setup, arrival %.1f ps" \
        $corner $window $pin $tree]
      puts [format "FIGURE scan_enable_shift_margin_ps_%s %.1f" $corner $slack]
    }
    if { $slack >= 0.0 } {
      incr passed
    } else {
      incr failed
      puts [format "FAIL %s %s %s: margin %.1f ps at %s" $scenario $clock $corner $slack $pin]
    }
  }
}

if { [dict size $agreeing] } {
  puts "period: the same in $description and [join [dict keys $agreeing] {, }]"
}
foreach failure $failures {
  puts "FAIL $failure"
  incr failed
}
puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
