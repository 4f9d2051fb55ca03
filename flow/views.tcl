cd [file dirname [file dirname [file normalize [info script]]]]
source scripts/views_common.tcl

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
set name charleston_${mode}_$corner
file mkdir $work

# one corner a session: with two loaded, the fast model takes the slow
# clock-to-output delays
foreach library [views_libraries $corner] {
  read_liberty $library
}
views_read_layout $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# The model would count a port's driving cell into every arc, so the mode's
# constraints are read without set_driving_cell. The integrating level
# brings its own drivers.
set file [open $::env(VIEWS_SDC) r]
set lines [split [read $file] "\n"]
close $file
set model_sdc $work/${name}_model.sdc
set file [open $model_sdc w]
set dropped 0
foreach line $lines {
  if { [regexp {^\s*set_driving_cell\s} $line] } {
    incr dropped
    continue
  }
  puts $file $line
}
close $file
if { $dropped == 0 } {
  error "no set_driving_cell in $::env(VIEWS_SDC)"
}
read_sdc $model_sdc
puts "released [views_release_held_gates] held clock-gate enables"

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name $name -cell_name charleston $work/${name}_raw.lib

# The model leaves out the derates and the exceptions on pins inside the
# block, and its constraints hold for an ideal slew at every port. The
# figures of each port are therefore measured here and written into the
# model afterwards: with the SDC's drivers back in place, for their slew, and
# without uncertainty, which the top adds. The drivers' own delay is taken
# out again, since the top's drivers add theirs.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

# Input delays count from a reference register, whose clock arrival moves
# with the clock port's driver, so that register's arrival is read as well.
set references {}
foreach line $lines {
  if { [regexp {^\s*set_input_delay\s.*-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\].*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> clock pin patterns] } {
    foreach pattern $patterns {
      dict set references $pattern [list $clock $pin]
    }
  }
}

proc clock_arrival { pin clock } {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if { [regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] } {
    return [list $early $late]
  }
  return {}
}

# arrival at the first load of each input port, rising and falling, and at
# each reference register
proc port_arrivals {} {
  global clock_ports references
  report_worst_slack -max > /dev/null
  set found {}
  dict for {pattern reference} $references {
    lassign $reference clock pin
    lassign [clock_arrival [get_pins $pin] $clock] early late
    dict set found reference:$pattern rise_min $early
    dict set found reference:$pattern rise_max $late
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set load [lindex [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] 0]
    if { $load eq "" } {
      continue
    }
    if { [dict exists $clock_ports $name] } {
      lassign [clock_arrival $load [dict get $clock_ports $name]] early late
      dict set found $name rise_min $early
      dict set found $name rise_max $late
      continue
    }
    foreach side {min max} {
      foreach transition {rise fall} {
        dict set found $name ${transition}_$side [get_property $load arrival_${side}_$transition]
      }
    }
  }
  return $found
}

# the driver's delay at a port, 0 where a timer gave no number
proc driver_delay { before after port key } {
  foreach table {before after} {
    set value [expr { [dict exists [set $table] $port $key] ? [dict get [set $table] $port $key] : "" }]
    if { ![string is double -strict $value] } {
      return 0.0
    }
    set $table $value
  }
  return [expr { $after - $before }]
}

set ideal [port_arrivals]
foreach line $lines {
  if { [regexp {^\s*set_driving_cell\s} $line] } {
    uplevel #0 $line
  }
}
set driven [port_arrivals]
foreach {port clock} $clock_ports {
  puts "driver of $port: [driver_delay $ideal $driven $port rise_min] to [driver_delay $ideal $driven $port rise_max] ps"
}

# a port's figure as the model counts it, from its pins
proc pin_figure { path direction side transition port } {
  global ideal driven clock_ports references
  set value [views_port_figure $path $direction $side]
  if { $value eq "" } {
    return ""
  }
  if { $direction eq "output" } {
    regexp {\s(\S+) [\^v] clk_src} [[$path path] tag] -> clock
  } else {
    set clock [get_name [[$path target_clk_edge] clock]]
  }
  set clock_port ""
  dict for {name owner} $clock_ports {
    if { $owner eq $clock } {
      set clock_port $name
    }
  }
  if { $direction eq "output" } {
    return [expr { $value - [driver_delay $ideal $driven $clock_port rise_$side] }]
  }
  set data [driver_delay $ideal $driven $port ${transition}_$side]
  dict for {pattern reference} $references {
    if { [string match $pattern $port] } {
      set data [expr { $data - [driver_delay $ideal $driven reference:$pattern rise_$side] }]
    }
  }
  if { $side eq "max" } {
    return [expr { $value + [driver_delay $ideal $driven $clock_port rise_min] - $data }]
  }
  return [expr { $value + $data - [driver_delay $ideal $driven $clock_port rise_max] }]
}

set figures [open $work/${name}_flat.tsv w]

foreach term [[ord::get_db_block] getBTerms] {
  set kind [$term getSigType]
  if { $kind in {POWER GROUND} } {
    puts $figures "supply\t[$term getName]\t[string tolower $kind]"
  }
}

# inputs, one port at a time
foreach port [all_inputs] {
  if { [dict exists $clock_ports [get_full_name $port]] } {
    continue
  }
  foreach side {max min} {
    set check [expr { $side eq "max" ? "setup" : "hold" }]
    foreach transition {rise fall} {
      set worst ""
      foreach path [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set value [pin_figure $path input $side $transition [get_full_name $port]]
        if { $value ne "" && ($worst eq "" || $value > $worst) } {
          set worst $value
        }
      }
      if { $worst ne "" } {
        puts $figures [format "%s\t%s\t%s\t%.5f" $check [get_full_name $port] $transition $worst]
      }
    }
  }
}

# outputs: the latest path to each port for the late model, the earliest
# for the early one
foreach side {max min} {
  foreach transition {rise fall} {
    set worst {}
    foreach path [find_timing_paths -${transition}_to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      set value [pin_figure $path output $side $transition ""]
      if { $value eq "" } {
        continue
      }
      set port [get_full_name [get_property $path endpoint]]
      if { ![dict exists $worst $port]
           || ($side eq "max" && $value > [dict get $worst $port])
           || ($side eq "min" && $value < [dict get $worst $port]) } {
        dict set worst $port $value
      }
    }
    dict for {port value} $worst {
      puts $figures [format "%s\t%s\t%s\t%.5f" $side $port $transition $value]
    }
  }
}
puts $figures "end"
close $figures
puts "wrote $work/${name}_raw.lib and $work/${name}_flat.tsv"
