proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [regexp $pattern [plain_name $inst]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc master_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# macro placements and band edges in microns
proc floorplan_plan { } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr { [$core xMin] / double($dbu) }]
  set core_y0 [expr { [$core yMin] / double($dbu) }]
  set core_x1 [expr { [$core xMax] / double($dbu) }]
  set core_y1 [expr { [$core yMax] / double($dbu) }]
  set core_width [expr { $core_x1 - $core_x0 }]
  set channel $::env(MACRO_CHANNEL_UM)
  set keepout $::env(MACRO_KEEPOUT_UM)

  # instances by hierarchy name and master
  set tables {}
  foreach branch {car pk1 pk2} {
    dict set tables $branch [find_macro "^u_${branch}\[./\]u_table\[./\]u_macro$"]
  }
  set reference [find_macro {^u_ref_ram[./]u_macro$}]
  set observation0 [find_macro {^u_obs_ram0[./]u_macro$}]
  set observation1 [find_macro {^u_obs_ram1[./]u_macro$}]
  set accumulator_even [find_macro {^u_solver[./]u_acc_even[./]u_macro$}]
  set accumulator_odd [find_macro {^u_solver[./]u_acc_odd[./]u_macro$}]

  lassign [master_size [dict get $tables car]] table_width table_height
  lassign [master_size $reference] reference_width reference_height
  lassign [master_size $observation0] observation_width observation_height
  lassign [master_size $accumulator_even] accumulator_width accumulator_height

  # southern band, west part: the reference memory in the corner with its pins
  # east, then the two observation memories back to back, the first facing the
  # reference memory across one channel
  set plan {}
  dict set plan [$reference getName] [list $core_x0 $core_y0 MY]
  set observation0_x [expr { $core_x0 + $reference_width + $channel }]
  set observation1_x [expr { $observation0_x + $observation_width }]
  dict set plan [$observation0 getName] [list $observation0_x $core_y0 R0]
  dict set plan [$observation1 getName] [list $observation1_x $core_y0 MY]
  set observation_pin_edge [expr { $observation1_x + $observation_width }]

  # table column a quarter of the width in, pin edges east, standing on the
  # observation memories with the carrier table flush with the top
  set column_x [expr { max($core_x0 + $core_width / 4.0, $observation_pin_edge) }]
  set stack_floor [expr { $core_y0 + $observation_height }]
  set stack_gap [expr { ($core_y1 - $stack_floor - 3 * $table_height) / 3.0 }]
  if { $stack_gap < 2 * $keepout } {
    utl::error FLW 902 "table column does not fit: gap [format %.2f $stack_gap] um"
  }
  set y [expr { $stack_floor + $stack_gap }]
  foreach branch {pk2 pk1 car} {
    dict set plan [[dict get $tables $branch] getName] [list [expr { $column_x - $table_width }] $y MY]
    set y [expr { $y + $table_height + $stack_gap }]
  }

  # accumulators east of the column, flush south, pin edges facing each other
  set accumulator_x [expr { $column_x + $channel }]
  dict set plan [$accumulator_even getName] [list $accumulator_x $core_y0 MY]
  dict set plan [$accumulator_odd getName] [list [expr { $core_x1 - $accumulator_width }] $core_y0 R0]

  set bands [dict create \
    south_top [expr { $core_y0 + $accumulator_height }] \
    observation_x0 $observation0_x \
    observation_x1 $observation_pin_edge \
    reference_top [expr { $core_y0 + $reference_height }] \
    accumulator_x0 $accumulator_x \
    accumulator_group [expr { $core_x1 - $accumulator_x }] \
    accumulator_pin_edge [expr { $accumulator_x + $accumulator_width }]]
  return [list $plan $bands]
}
