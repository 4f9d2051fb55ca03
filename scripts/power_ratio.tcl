set limit_pct 15.0

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set project [file normalize [setting CHECK_PROJECT [pwd]]]
set work [file normalize [setting CHECK_POWER_DIR $project/build/checks/power]]
set platform [setting CHECK_PLATFORM $::env(FLOW_HOME)/platforms/asap7]
set passed 0
set failed 0

proc give_up { message } {
  global passed failed
  puts "FAIL $message"
  puts "$passed passed, [expr { $failed + 1 }] failed"
  exit 1
}

# window of a run, from the FIGURE lines of its full run
proc window { log name } {
  if { ![file exists $log] } {
    give_up "no log $log"
  }
  set channel [open $log r]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^BENCH PASS$} $text] } {
    give_up "the run in $log did not pass"
  }
  if { ![regexp -line "^FIGURE ${name}_start_ns (\\d+)\$" $text -> start]
       || ![regexp -line "^FIGURE ${name}_end_ns (\\d+)\$" $text -> end] } {
    give_up "no ${name} window in $log"
  }
  return [list $start $end]
}

# Net activity from the simulator's SAIF. It records the nets of the flat
# netlist, so each entry is given to every pin of its net.
proc annotate { saif start_ns end_ns } {
  global net_pins instances
  set channel [open $saif r]
  set scope {}
  set duration ""
  set groups {}
  set number 0
  while { [gets $channel line] >= 0 } {
    incr number
    set line [string trim $line]
    if { [regexp {^\(INSTANCE\s+(\S+)$} $line -> name] } {
      lappend scope $name
    } elseif { $line eq "(NET" || $line eq "(PORT" } {
      lappend scope $line
    } elseif { $line eq ")" } {
      set scope [lrange $scope 0 end-1]
    } elseif { [regexp {^\(DURATION\s+(\d+)\)$} $line -> duration] } {
    } elseif { [regexp {^\(TIMESCALE\s+1\s+ps\)$} $line] } {
      set picoseconds 1
    } elseif { [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc] } {
      # nets inside the macro models are not nets of the netlist
      if { [llength $scope] == 3 } {
        regsub -all {\\(.)} $name {\1} name
        dict lappend groups [list $t0 $t1 $tc] $name
      }
    } elseif { ![regexp {^(\(SAIFILE|\(SAIFVERSION|\(DIRECTION|\(DESIGN|\(PROGRAM_NAME|\(DIVIDER|\(VENDOR|\(VERSION|\(DATE|\)$)} $line] } {
      close $channel
      give_up "$saif line $number: unread line: $line"
    }
  }
  close $channel
  if { ![info exists picoseconds] || $duration eq "" } {
    give_up "$saif: no duration in picoseconds"
  }
  if { abs($duration - 1000.0 * ($end_ns - $start_ns)) > 1000.0 } {
    give_up "$saif covers $duration ps, the window [expr { $end_ns - $start_ns }] ns"
  }

  set entries 0
  set unknown 0
  dict for {key names} $groups {
    lassign $key t0 t1 tc
    set pins {}
    foreach name $names {
      incr entries
      if { [dict exists $net_pins $name] } {
        lappend pins {*}[dict get $net_pins $name]
      } elseif { ![dict exists $instances $name] } {
        incr unknown
      }
    }
    if { [llength $pins] } {
      set density [expr { double($tc) * [sta::time_ui_sta 1.0] / ($duration * 1e-12) }]
      set duty [expr { $t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.5 }]
      set_power_activity -pins $pins -density $density -duty $duty
    }
  }
  puts "$saif: $entries entries, $unknown neither net nor instance of the netlist"
}

# standard-cell power is the total less the macros
proc standard_cell_power { label } {
  with_output_to_variable text [list report_power -digits 6]
  if { ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)\s+\S+%$} $text -> macro]
       || ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+\S+%$} $text -> total] } {
    puts $text
    give_up "$label: unread power report"
  }
  puts "$label power report:"
  puts $text
  return [expr { ($total - $macro) * 1e3 }]
}

# the final layout at SS
set dated {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {LVT RVT SLVT} {
  foreach {group date} $dated {
    set name $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date.lib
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
set netlist [setting CHECK_NETLIST ""]
if { $def ne "" && [file exists $def] } {
  read_def $def
} elseif { $netlist ne "" && [file exists $netlist] } {
  read_verilog $netlist
  link_design charleston
  puts "note: netlist without placement"
} else {
  give_up "no layout: set CHECK_DEF"
}
set parasitics [setting CHECK_SPEF_SS ""]
if { $parasitics eq "estimate" } {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
} elseif { $parasitics eq "none" } {
  puts "note: no parasitics"
} elseif { $parasitics ne "" && [file exists $parasitics] } {
  read_spef $parasitics
} else {
  give_up "no parasitics: set CHECK_SPEF_SS"
}

set_thread_count 4
cd $project
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set net_pins {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if { [llength $pins] } {
    dict set net_pins [get_full_name $net] $pins
  }
}
# the simulator also lists cell instances, which are no nets
set instances {}
foreach inst [get_cells *] {
  dict set instances [get_full_name $inst] 1
}
foreach port [get_ports *] {
  dict lappend net_pins [get_full_name $port] [sta::get_port_pin $port]
}

set results {}
foreach {run name} {idle idle workload load} {
  lassign [window $work/$run.log $name] start end
  puts "$run window: $start to $end ns"
  annotate $work/$run.saif $start $end
  with_output_to_variable coverage [list report_activity_annotation]
  puts $coverage
  if { [regexp -line {^unannotated\s+(\d+)$} $coverage -> unannotated] } {
    set total 0
    foreach {line count} [regexp -all -line -inline {^\S+\s+(\d+)$} $coverage] {
      incr total $count
    }
    if { $unannotated > 0.05 * $total } {
      incr failed
      puts "FAIL $run: $unannotated of $total pins without activity"
    }
  }
  dict set results $run [standard_cell_power $run]
}

set idle [dict get $results idle]
set load [dict get $results workload]
puts [format "FIGURE power_idle_std_mw %.4f" $idle]
puts [format "FIGURE power_load_std_mw %.4f" $load]
if { $load <= 0.0 } {
  give_up "no workload power"
}
set ratio [expr { 100.0 * $idle / $load }]
puts [format "FIGURE power_idle_ratio_pct %.2f" $ratio]
if { $ratio <= $limit_pct } {
  incr passed
} else {
  incr failed
  puts [format "FAIL idle power %.2f%% of full load, limit %.0f%%" $ratio $limit_pct]
}
puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
