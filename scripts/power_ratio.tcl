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
set limits_file [setting CHECK_LIMITS $project/signoff/charleston.limits.toml]
set constraints [setting CHECK_CONSTRAINTS constraints]
set periods_file [setting CHECK_PERIODS constraints/periods.sdc]
source [file join [file dirname [file normalize [info script]]] periods.tcl]
set passed 0
set failed 0

proc give_up { message } {
  global passed failed
  puts "FAIL $message"
  puts "$passed passed, [expr { $failed + 1 }] failed"
  exit 1
}

# power corner and macro figures of the limits
if { ![file exists $limits_file] } {
  give_up "no limits at $limits_file"
}
set channel [open $limits_file r]
set section ""
set corner ""
set macro_mw {}
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*\[+([^\]]+)\]+\s*$} $line -> section] } {
    continue
  }
  if { $section ne "power" } {
    continue
  }
  if { [regexp {^\s*corner\s*=\s*"([^"]+)"} $line -> corner] } {
    continue
  }
  if { [regexp {^\s*macro_mw\s*=\s*\{(.*)\}\s*$} $line -> entries] } {
    foreach entry [split $entries ","] {
      if { ![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> master value] } {
        close $channel
        give_up "$limits_file: unread macro figure '$entry'"
      }
      dict set macro_mw $master $value
    }
  }
}
close $channel
if { $corner eq "" || [dict size $macro_mw] == 0 } {
  give_up "$limits_file: no power corner or macro figures"
}

# window of a run, from the FIGURE lines of its full run
proc window { log name } {
  global expected periods_file
  if { ![file exists $log] } {
    give_up "no log $log"
  }
  set channel [open $log r]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^BENCH PASS$} $text] } {
    give_up "the run in $log did not pass"
  }

  # the bench's one period plusarg, which make writes first into the log
  if { ![regexp -line {^plusarg \+period_ns=(\S+)$} $text -> period_ns] || ![string is double -strict $period_ns] } {
    give_up "period: $log gives no period plusarg"
  }
  set ran [dict create clk_dp [expr { 1000.0 * $period_ns }] clk_obs [expr { 2000.0 * $period_ns }]]
  set differences [period_differences $expected $ran]
  if { [llength $differences] } {
    give_up "period: the run in $log disagrees with $periods_file: [join $differences {, }]"
  }
  puts "period: [period_text $ran] in $log"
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

# Standard-cell power is the total less the macros. Returns internal,
# switching, leakage and total in mW.
proc standard_cell_power { label } {
  with_output_to_variable text [list report_power -digits 6]
  set number {(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%}
  if { ![regexp -line "^Macro\\s+$number\$" $text -> macro(internal) macro(switching) macro(leakage) macro(total)]
       || ![regexp -line "^Total\\s+$number\$" $text -> total(internal) total(switching) total(leakage) total(total)] } {
    puts $text
    give_up "$label: unread power report"
  }
  puts "$label power report:"
  puts $text
  return [lmap part {internal switching leakage total} { expr { ($total($part) - $macro($part)) * 1e3 } }]
}

# the final layout at the power corner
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
set parasitics [setting CHECK_SPEF_$corner ""]
if { $parasitics eq "estimate" } {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
} elseif { $parasitics eq "none" } {
  puts "note: no parasitics"
} elseif { $parasitics ne "" && [file exists $parasitics] } {
  read_spef $parasitics
} else {
  give_up "no parasitics: set CHECK_SPEF_$corner"
}

set_thread_count 4
cd $project
read_sdc $constraints/func.sdc
set_propagated_clock [all_clocks]

# the activity runs had the grade's clk_dp period, and the constraints must agree
if { [catch { grade_periods $periods_file } expected] } {
  give_up "period: cannot read $periods_file: $expected"
}
puts "period: [period_text $expected] from $periods_file"
set differences [period_differences $expected [timer_periods]]
if { [llength $differences] } {
  give_up "period: $constraints/func.sdc disagrees with $periods_file: [join $differences {, }]"
}
puts "period: the same in $constraints/func.sdc"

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

# instances with a power view, the macros apart
set cells {}
set macros {}
foreach inst [get_cells *] {
  if { [get_lib_cells -quiet -of_objects $inst] eq "" } {
    continue
  }
  if { [get_property $inst is_macro] || [get_property $inst is_memory] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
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
  set scene [sta::cmd_scene]
  dict set cell_power $run [lmap inst $cells { lindex [sta::instance_power $inst $scene] 3 }]
}

# Clock domain of every instance. Registers and clock-tree cells take the
# clocks that reach their outputs, logic takes the clocks that launch its
# data, and a macro takes the clocks at its clock pins. Ties, decaps and
# logic held constant by the mode are reached by no clock.
#
# The timer passes no rising edge through a clock gate whose enable is held
# at 1, which func mode does to the free branches. Those pins are released,
# after the power figures, so that the registers behind them find their clock.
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
report_worst_slack -max > /dev/null

proc domain_of { inst direction properties } {
  set clocks {}
  foreach pin [get_pins -of_objects $inst -filter "direction == $direction"] {
    foreach clock [concat {*}[lmap name $properties { get_property $pin $name }]] {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  return [expr { [llength $clocks] ? [join $clocks "_and_"] : "unclocked" }]
}

set cell_groups [lmap inst $cells { domain_of $inst output {clocks clock_domains} }]
set macro_power {}
set macro_masters {}
set macro_total 0.0
foreach inst $macros {
  set master [get_property $inst ref_name]
  if { ![dict exists $macro_mw $master] } {
    give_up "no stated power for macro $master ([get_full_name $inst])"
  }
  set group [domain_of $inst input clocks]
  set figure [dict get $macro_mw $master]
  dict set macro_power $group [expr { ([dict exists $macro_power $group] ? [dict get $macro_power $group] : 0.0) + $figure }]
  dict lappend macro_masters $group $master
  set macro_total [expr { $macro_total + $figure }]
}

# each run's cell power by domain, which must add up to the report
set group_names [lsort -unique [concat $cell_groups [dict keys $macro_power]]]
foreach run {idle workload} {
  set sums {}
  foreach group $group_names {
    dict set sums $group 0.0
  }
  foreach group $cell_groups power [dict get $cell_power $run] {
    dict set sums $group [expr { [dict get $sums $group] + $power * 1e3 }]
  }
  dict set domains $run $sums
  set sum [tcl::mathop::+ {*}[dict values $sums]]
  set reported [lindex [dict get $results $run] 3]
  if { abs($sum - $reported) > 0.001 * $reported + 1e-6 } {
    incr failed
    puts [format "FAIL %s: the clock domains add up to %.4f mW, the report gives %.4f mW" $run $sum $reported]
  }
}
foreach group $group_names {
  if { ![dict exists $macro_power $group] } {
    dict set macro_power $group 0.0
  }
  set count [llength [lsearch -all -exact $cell_groups $group]]
  set names [expr { [dict exists $macro_masters $group] ? [join [lsort [dict get $macro_masters $group]] " "] : "no macros" }]
  puts "$group: $count cells, $names"
}

lassign [dict get $results idle] idle_internal idle_switching idle_leakage idle
lassign [dict get $results workload] load_internal load_switching load_leakage load

puts ""
puts "Power at $corner with the func constraints and the testbench's activity, in mW"
puts [format "%-26s %10s %10s" "" idle "full load"]
foreach {label first second} [list \
  "standard cells" $idle $load \
  "  internal" $idle_internal $load_internal \
  "  switching" $idle_switching $load_switching \
  "  leakage" $idle_leakage $load_leakage \
  "macros, as stated" $macro_total $macro_total \
  "VDD, returned on VSS" [expr { $idle + $macro_total }] [expr { $load + $macro_total }]] {
  puts [format "%-26s %10.3f %10.3f" $label $first $second]
}
puts ""
puts [format "%-26s %10s %10s %10s %10s %10s" "clock domain" "cells idle" "cells load" macros "total idle" "total load"]
foreach group $group_names {
  set cells_idle [dict get $domains idle $group]
  set cells_load [dict get $domains workload $group]
  set macros [dict get $macro_power $group]
  puts [format "%-26s %10.3f %10.3f %10.3f %10.3f %10.3f" $group $cells_idle $cells_load $macros \
    [expr { $cells_idle + $macros }] [expr { $cells_load + $macros }]]
}
puts ""

puts [format "FIGURE power_idle_std_mw %.4f" $idle]
puts [format "FIGURE power_load_std_mw %.4f" $load]
puts [format "FIGURE power_idle_leakage_mw %.4f" $idle_leakage]
puts [format "FIGURE power_load_leakage_mw %.4f" $load_leakage]
puts [format "FIGURE power_macro_mw %.4f" $macro_total]
puts [format "FIGURE power_idle_total_mw %.4f" [expr { $idle + $macro_total }]]
puts [format "FIGURE power_load_total_mw %.4f" [expr { $load + $macro_total }]]
foreach group $group_names {
  set macros [dict get $macro_power $group]
  puts [format "FIGURE power_%s_idle_mw %.4f" $group [expr { [dict get $domains idle $group] + $macros }]]
  puts [format "FIGURE power_%s_load_mw %.4f" $group [expr { [dict get $domains workload $group] + $macros }]]
}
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
