set views_platform $::env(FLOW_HOME)/platforms/asap7
set views_memories {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}

# the cell libraries of one corner, with the dates that sign-off reads
proc views_libraries { corner } {
  global views_platform views_memories
  set libraries {}
  set dated {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} $dated {
      set name $views_platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib
      set found [glob -nocomplain $name $name.gz]
      if { [llength $found] != 1 } {
        error "no single library for $group $flavour $corner"
      }
      lappend libraries [lindex $found 0]
    }
  }
  foreach memory $views_memories {
    lappend libraries $views_platform/lib/NLDM/$memory.lib
  }
  return $libraries
}

proc views_read_layout { def } {
  global views_platform views_memories
  if { ![file exists $def] } {
    error "no layout at $def"
  }
  read_lef $views_platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $views_platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach memory $views_memories {
    read_lef $views_platform/lef/$memory.lef
  }
  read_def $def
}

# The timer passes no rising edge through a clock gate whose enable or test
# enable is held at 1 (the free branches, and every root gate in shift mode).
# Those pins are released, so the gate passes the clock as the cell does.
proc views_release_held_gates {} {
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
  }
  return [llength $held]
}

# launch time of a path's clock edge, from its tag ("... clk_dp ^ clk_src ...")
proc views_launch_time { path } {
  set tag [[$path path] tag]
  if { ![regexp {\s(\S+) ([\^v]) clk_src} $tag -> name mark] } {
    return ""
  }
  set waveform [[lindex [get_clocks $name] 0] waveform]
  return [sta::time_sta_ui [lindex $waveform [expr { $mark eq "^" ? 0 : 1 }]]]
}

# Port figure of one checked path, in ps, or "" for a path without a check.
# Inputs: setup is the capturing edge less the latest arrival at the port
# that still meets, hold the earliest arrival that still meets less the edge
# one period before. Outputs: the clock-to-output from the launching edge at
# the clock port.
proc views_port_figure { path direction side } {
  if { [$path is_unconstrained] || [$path is_path_delay] || !([$path is_check] || [$path is_output_delay]) } {
    return ""
  }
  set launch [views_launch_time $path]
  if { $launch eq "" } {
    return ""
  }
  if { $direction eq "output" } {
    return [expr { [sta::time_sta_ui [$path data_arrival_time]] - $launch }]
  }
  set slack [get_property $path slack]
  set edge [$path target_clk_edge]
  set period [sta::time_sta_ui [[$edge clock] period]]
  set capture [sta::time_sta_ui [$edge time]]
  while { $capture <= $launch } {
    set capture [expr { $capture + $period }]
  }
  set at_port [get_property [lindex [get_property $path points] 0] arrival]
  if { $side eq "max" } {
    return [expr { $capture - ($at_port + $slack) }]
  }
  return [expr { ($at_port - $slack) - ($capture - $period) }]
}
