source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set core [$block getCoreArea]
set core_y1 [expr { [$core yMax] / double($dbu) }]
lassign [floorplan_plan] plan bands
set keepout $::env(MACRO_KEEPOUT_UM)

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Every signal pin where the layout in PIN_POSITIONS_DEF has it: layer,
# shape and location, read from that DEF's PINS section. A speed grade that
# takes another grade's slot keeps its pins so, rather than placing them
# again. The run stops on a port that the DEF lacks or a line that it cannot
# read.
proc pins_from_def { def_file } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $def_file]
  set in_pins 0
  set name ""
  set shapes {}
  set count 0
  set special 0
  set scale ""
  set dbu [$tech getDbUnitsPerMicron]
  while { [gets $file line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;$} $line -> units] } {
      set scale [expr { $dbu / double($units) }]
    }
    if { !$in_pins } {
      set in_pins [regexp {^PINS [0-9]+ ;$} $line]
      continue
    }
    if { $line eq "END PINS" } {
      break
    }
    if { [regexp {^- (\S+) \+ NET} $line -> name] } {
      set special [string match "*+ SPECIAL*" $line]
      set layer ""
      continue
    }
    if { $special || $name eq "" } {
      continue
    }
    if { $line eq "+ PORT" } {
      continue
    }
    if { [regexp {^\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)$} $line -> layer x0 y0 x1 y1] } {
      continue
    }
    if { [regexp {^\+ (FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) N ;$} $line -> status x y] && $layer ne "" } {
      set bterm [$block findBTerm [regsub -all {\\} $name {}]]
      if { $bterm eq "NULL" } {
        error "pins: $def_file has pin $name, which the netlist lacks"
      }
      foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
      }
      if { $scale eq "" } {
        error "pins: $def_file gives no units before its pins"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr { round(($x + $x0) * $scale) }] [expr { round(($y + $y0) * $scale) }] \
        [expr { round(($x + $x1) * $scale) }] [expr { round(($y + $y1) * $scale) }]
      incr count
      set name ""
      continue
    }
    error "pins: cannot read line '$line' of $def_file"
  }
  close $file
  set missing {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] } {
    error "pins: $def_file places no pin for [llength $missing] ports, such as [lindex $missing 0]"
  }
  puts "pins: $count signal pins from $def_file"
}

set middle [expr { $die_width / 2 }]
if { [info exists ::env(PIN_POSITIONS_DEF)] && $::env(PIN_POSITIONS_DEF) ne "" } {
  pins_from_def $::env(PIN_POSITIONS_DEF)
} else {
  # clocks mid-edge, on the nearest track and inside the die
  place_pin -pin_name clk_dp -layer $::env(PIN_LAYER_VERTICAL) -location [list [expr { $die_width / 2 }] $die_height] \
    -pin_size {0.024 0.5} -force_to_die_boundary
  place_pin -pin_name clk_obs -layer $::env(PIN_LAYER_VERTICAL) -location [list [expr { $die_width / 2 }] 0] \
    -pin_size {0.024 0.5} -force_to_die_boundary

  # west: sample input and status above the reference memory
  set west_low [expr { [dict get $bands reference_top] + 2 * $keepout }]
  set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region left:[expr { ($west_low + $core_y1) / 2 - 20 }]-[expr { ($west_low + $core_y1) / 2 + 20 }]
  set_io_pin_constraint -pin_names [port_names {sts_*}] -region left:$west_low-[expr { ($west_low + $core_y1) / 2 - 21 }]

  # east: one group per branch band, carrier on top, all above the accumulators
  set east_low [expr { [dict get $bands south_top] + 2 * $keepout }]
  set band_height [expr { ($core_y1 - $east_low) / 3.0 }]
  set band_low $east_low
  foreach branch {pk2 pk1 car} {
    set_io_pin_constraint -pin_names [port_names [list drv_${branch}_*]] \
      -region right:[format %.3f $band_low]-[format %.3f [expr { $band_low + $band_height }]]
    set band_low [expr { $band_low + $band_height }]
  }

  # South: observation data between the observation memories and the even
  # accumulator. Under the memories, the wires from the pins had only the core
  # margin to run along and overflowed there.
  set_io_pin_constraint -pin_names [port_names {obs_*}] \
    -region bottom:[expr { [dict get $bands observation_x1] + 2 * $keepout }]-[expr { [dict get $bands accumulator_x0] - 2 * $keepout }]

  # north: resets and test pins either side of clk_dp
  set_io_pin_constraint -pin_names [port_names {rst_dp_n rst_obs_n scan_clk scan_en test_mode test_capture_sel}] \
    -region top:[expr { $middle - 12 }]-[expr { $middle + 12 }]
  set_io_pin_constraint -pin_names [port_names {scan_in*}] -region top:[expr { $middle - 60 }]-[expr { $middle - 14 }]
  set_io_pin_constraint -pin_names [port_names {scan_out*}] -region top:[expr { $middle + 14 }]-[expr { $middle + 60 }]

  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2 -min_distance_in_tracks
}

# fixed, so that the placement stage's own pin placer leaves them
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    $pin setPlacementStatus FIRM
  }
}

# controllers beside their clock pins
proc controller_region { name pattern x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if { [regexp $pattern [plain_name $inst]] } {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count cells"
}
set core_y0 [expr { [$core yMin] / double($dbu) }]
controller_region occ_dp {^u_occ_dp[./]} [expr { $middle - 6 }] [expr { $core_y1 - 5.4 }] [expr { $middle + 6 }] $core_y1
set obs_left [expr { max($middle - 6, [dict get $bands accumulator_pin_edge] + $keepout) }]
controller_region occ_obs {^u_occ_obs[./]} $obs_left $core_y0 [expr { $obs_left + 12 }] [expr { $core_y0 + 5.4 }]
