cd [file dirname [file dirname [file normalize [info script]]]]
source scripts/views_common.tcl

set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_TIMING)
set output $::env(VIEWS_FIGURES)

foreach library [views_libraries $corner] {
  read_liberty $library
}
if { $design eq "flat" } {
  views_read_layout $::env(VIEWS_DEF)
  read_spef $::env(VIEWS_SPEF)
} elseif { $design eq "model" } {
  # the late model for setup, the early one for hold, as the top reads them
  read_liberty -max $::env(VIEWS_LIB)
  read_liberty -min $::env(VIEWS_LIB_EARLY)
  read_lef $views_platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(VIEWS_LEF)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design [file rootname [file tail $::env(VIEWS_WRAPPER)]]
} else {
  error "VIEWS_TIMING is flat or model"
}
read_sdc $::env(VIEWS_SDC)
if { $design eq "flat" } {
  puts "released [views_release_held_gates] held clock-gate enables"
}

# worst figure of a port group over the checked paths through it
proc group_figures { group ports direction } {
  set lines {}
  foreach side {max min} {
    set worst ""
    if { $direction eq "input" } {
      set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set larger [expr { $direction eq "input" || $side eq "max" }]
    foreach path $paths {
      set value [views_port_figure $path $direction $side]
      if { $value eq "" } {
        continue
      }
      if { $worst eq "" || ($larger && $value > $worst) || (!$larger && $value < $worst) } {
        set worst $value
      }
    }
    if { $worst ne "" } {
      if { $direction eq "input" } {
        set figure [expr { $side eq "max" ? "setup" : "hold" }]
      } else {
        set figure [expr { $side eq "max" ? "out_max" : "out_min" }]
      }
      lappend lines [format "%s\t%s\t%.2f" $group $figure $worst]
    }
  }
  return $lines
}

set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name "" group
  dict lappend groups $group $port
}

set file [open $output.tmp w]
dict for {group ports} [lsort -stride 2 $groups] {
  set direction [get_property [lindex $ports 0] direction]
  foreach line [group_figures $group $ports $direction] {
    puts $file $line
  }
}
puts $file "end"
close $file
file rename -force $output.tmp $output
puts "wrote $output"
