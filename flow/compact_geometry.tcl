# Macro arrangements of the compact outline (doc/floorplan.rst, Compact
# outline). MACRO_ARRANGEMENT names one:
#   column       the release's arrangement on this core: the table column a
#                quarter of the width in (geometry.tcl)
#   column_held  the same, with the solver's gain copy held east of the
#                column by a region
#   column_regress_west  the same, with the solver's regressor logic held
#                west of the column by a region
#   west_column  the table column flush with the west core edge, standing on
#                the reference memory, so that no logic lies west of it; the
#                accumulators west of the last VDD bump column
#   bump_column  the release's column, its pin edge at COLUMN_EDGE_UM between
#                the bump pads nearest the west edge
#   memory_column  the capture memories in a column along the west edge and
#                the table column across their channel, its pin edge at
#                COLUMN_EDGE_UM
#   south_row    every macro in one southern row, the tables at its east
#                end, so that no macro stands above the southern band
# compact_plan returns the placements and the figures that the pin script
# reads: the free stretches of the west edge, the southern band's top, the
# observation pins' stretch, the clk_obs controller's left end, and the
# regions that hold units to one side (held: name, pattern, box in um).
source [file join [file dirname [info script]] geometry.tcl]

proc compact_plan { } {
  set arrangement $::env(MACRO_ARRANGEMENT)
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr { [$core xMin] / double($dbu) }]
  set core_y0 [expr { [$core yMin] / double($dbu) }]
  set core_x1 [expr { [$core xMax] / double($dbu) }]
  set core_y1 [expr { [$core yMax] / double($dbu) }]
  set channel $::env(MACRO_CHANNEL_UM)
  set keepout $::env(MACRO_KEEPOUT_UM)

  if { $arrangement in {column column_held column_regress_west} } {
    lassign [floorplan_plan] plan bands
    dict set bands west_free [list [list [expr { [dict get $bands reference_top] + 2 * $keepout }] $core_y1]]
    dict set bands observation_pins [list [expr { [dict get $bands observation_x1] + 2 * $keepout }] \
      [expr { [dict get $bands accumulator_x0] - 2 * $keepout }]]
    dict set bands held {}
    if { $arrangement eq "column_held" } {
      # the solver's gain copy, whose readers lie east of the column, is held
      # east of it, in a region that other cells may share
      # beside the tables' pin edges, above the southern band; its width is
      # set from the unit's cell area by the pin script
      set east [expr { [dict get $bands accumulator_x0] - $channel + $keepout + $::env(MACRO_PIN_STRIP_UM) }]
      dict set bands held [list [list solver_copy {^u_solver[./]u_copy[./]} $east \
        [expr { [dict get $bands south_top] + 2 * $keepout }] {} $core_y1]]
    }
    if { $arrangement eq "column_regress_west" } {
      # the solver's regressor logic, which reads the capture memories and
      # the gain copy west of the column, is held west of it, above the
      # southern band; its height is set from the unit's cell area
      lassign [master_size [find_macro {^u_car[./]u_table[./]u_macro$}]] table_width
      set column_x0 [expr { [dict get $bands accumulator_x0] - $channel - $table_width - $keepout }]
      dict set bands held [list [list solver_regress {^u_solver[./]u_regress[./]} $core_x0 \
        [expr { [dict get $bands reference_top] + 2 * $keepout }] $column_x0 {}]]
    }
    return [list $plan $bands]
  }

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

  # The odd accumulator (3.5 mW) ends under the last VDD bump column inside
  # the die, so that no VDD-starved stretch of the east side holds a macro.
  set east_limit $::env(ACCUMULATOR_EAST_UM)
  # the observation pins' stretch of the south edge, as in the release
  set pin_stretch $::env(OBSERVATION_PIN_STRETCH_UM)

  set plan {}
  switch -- $arrangement {
    west_column {
      # southern band as in the release: the reference memory in the corner
      # with its pins east, the observation memories back to back
      dict set plan [$reference getName] [list $core_x0 $core_y0 MY]
      set observation0_x [expr { $core_x0 + $reference_width + $channel }]
      set observation1_x [expr { $observation0_x + $observation_width }]
      dict set plan [$observation0 getName] [list $observation0_x $core_y0 R0]
      dict set plan [$observation1 getName] [list $observation1_x $core_y0 MY]
      set observation_pin_edge [expr { $observation1_x + $observation_width }]

      # table column flush west, pins east, on the reference memory, the
      # carrier table flush with the top; the gaps carry the west pins
      set floor [expr { $core_y0 + $reference_height }]
      set gap [expr { ($core_y1 - $floor - 3 * $table_height) / 3.0 }]
      if { $gap < 2 * $keepout + 2.0 } {
        utl::error FLW 911 "west column does not fit: gap [format %.2f $gap] um"
      }
      set y [expr { $floor + $gap }]
      set west_free {}
      set low [expr { $floor + $keepout }]
      foreach branch {pk2 pk1 car} {
        dict set plan [[dict get $tables $branch] getName] [list $core_x0 $y MY]
        lappend west_free [list [expr { $low + $keepout }] [expr { $y - 2 * $keepout }]]
        set low [expr { $y + $table_height + $keepout }]
        set y [expr { $y + $table_height + $gap }]
      }

      # accumulators: the even one past the observation pins, pins east; the
      # odd one ending at the east limit, pins west, the MAC logic between
      set accumulator_x [expr { $observation_pin_edge + 4 * $keepout + $pin_stretch }]
      set odd_x [expr { $east_limit - $accumulator_width }]
      if { $odd_x - ($accumulator_x + $accumulator_width) < $channel + 2 * $keepout } {
        utl::error FLW 912 "accumulators do not fit west of $east_limit um"
      }
      dict set plan [$accumulator_even getName] [list $accumulator_x $core_y0 MY]
      dict set plan [$accumulator_odd getName] [list $odd_x $core_y0 R0]
      set bands [dict create \
        south_top [expr { $core_y0 + $accumulator_height }] \
        west_free $west_free \
        observation_pins [list [expr { $observation_pin_edge + 2 * $keepout }] \
          [expr { $observation_pin_edge + 2 * $keepout + $pin_stretch }]] \
        accumulator_x0 $accumulator_x \
        accumulator_group [expr { $odd_x + $accumulator_width - $accumulator_x }] \
        accumulator_pin_edge [expr { $accumulator_x + $accumulator_width }] \
        held {}]
    }
    bump_column {
      # The release's southern band and table column, with the column's pin
      # edge at COLUMN_EDGE_UM, between the VDD and VSS bump pads nearest the
      # west edge, so that the strip west of it is as narrow as the drop at
      # the tables allows; the even accumulator starts past the observation
      # pins' stretch, the odd one is flush with the east edge.
      dict set plan [$reference getName] [list $core_x0 $core_y0 MY]
      set observation0_x [expr { $core_x0 + $reference_width + $channel }]
      set observation1_x [expr { $observation0_x + $observation_width }]
      dict set plan [$observation0 getName] [list $observation0_x $core_y0 R0]
      dict set plan [$observation1 getName] [list $observation1_x $core_y0 MY]
      set observation_pin_edge [expr { $observation1_x + $observation_width }]
      set column_x $::env(COLUMN_EDGE_UM)
      set floor [expr { $core_y0 + max($observation_height, $column_x - $table_width < $observation0_x ? $reference_height : 0) }]
      set gap [expr { ($core_y1 - $floor - 3 * $table_height) / 3.0 }]
      if { $gap < 2 * $keepout } {
        utl::error FLW 915 "bump column does not fit: gap [format %.2f $gap] um"
      }
      set y [expr { $floor + $gap }]
      foreach branch {pk2 pk1 car} {
        dict set plan [[dict get $tables $branch] getName] [list [expr { $column_x - $table_width }] $y MY]
        set y [expr { $y + $table_height + $gap }]
      }
      set accumulator_x [expr { max($column_x + $channel, $observation_pin_edge + 4 * $keepout + $pin_stretch) }]
      dict set plan [$accumulator_even getName] [list $accumulator_x $core_y0 MY]
      dict set plan [$accumulator_odd getName] [list [expr { $core_x1 - $accumulator_width }] $core_y0 R0]
      set bands [dict create \
        south_top [expr { $core_y0 + $accumulator_height }] \
        west_free [list [list [expr { $core_y0 + $reference_height + 2 * $keepout }] $core_y1]] \
        observation_pins [list [expr { $observation_pin_edge + 2 * $keepout }] \
          [expr { $accumulator_x - 2 * $keepout }]] \
        accumulator_x0 $accumulator_x \
        accumulator_group [expr { $core_x1 - $accumulator_x }] \
        accumulator_pin_edge [expr { $accumulator_x + $accumulator_width }] \
        held {}]
    }
    memory_column {
      # The capture memories stand in a column of their own along the west
      # edge, pins east: the reference memory in the corner, the observation
      # memories above it. Across their channel the table column stands,
      # pins east, with its pin edge at COLUMN_EDGE_UM (between the VDD and
      # VSS bump pads nearest the west edge), the tables spread over the
      # height with equal gaps, through which the channel's wires cross. No
      # logic lies west of the tables but the memories' own, and the strip
      # above the memories, which holds the west pins' input registers.
      set y $core_y0
      dict set plan [$reference getName] [list $core_x0 $y MY]
      set y [expr { $y + $reference_height + 2 * $keepout }]
      dict set plan [$observation0 getName] [list $core_x0 $y MY]
      set y [expr { $y + $observation_height + 2 * $keepout }]
      dict set plan [$observation1 getName] [list $core_x0 $y MY]
      set memory_top [expr { $y + $observation_height }]
      set column_x $::env(COLUMN_EDGE_UM)
      if { $column_x - $table_width - ($core_x0 + $reference_width) < $channel + 2 * $keepout } {
        utl::error FLW 916 "memory channel narrower than [expr { $channel + 2 * $keepout }] um"
      }
      set gap [expr { ($core_y1 - $core_y0 - 3 * $table_height) / 4.0 }]
      set y [expr { $core_y0 + $gap }]
      foreach branch {pk2 pk1 car} {
        dict set plan [[dict get $tables $branch] getName] [list [expr { $column_x - $table_width }] $y MY]
        set y [expr { $y + $table_height + $gap }]
      }
      # accumulators east of the column, pins facing each other, the odd one
      # flush with the east edge
      set accumulator_x [expr { $column_x + $channel + $keepout + $::env(MACRO_PIN_STRIP_UM) }]
      dict set plan [$accumulator_even getName] [list $accumulator_x $core_y0 MY]
      dict set plan [$accumulator_odd getName] [list [expr { $core_x1 - $accumulator_width }] $core_y0 R0]
      # observation pins on the south edge below the memories' channel
      set bands [dict create \
        south_top [expr { $core_y0 + $accumulator_height }] \
        west_free [list [list [expr { $memory_top + 2 * $keepout }] $core_y1]] \
        observation_pins [list [expr { $core_x0 + $reference_width + 2 * $keepout }] \
          [expr { $column_x - $table_width - 2 * $keepout }]] \
        accumulator_x0 $accumulator_x \
        accumulator_group [expr { $core_x1 - $accumulator_x }] \
        accumulator_pin_edge [expr { $accumulator_x + $accumulator_width }] \
        held {}]
    }
    south_row {
      # West to east along the south edge: the reference memory in the
      # corner, pins east, across a channel the observation memories back to
      # back, the observation pins, the even accumulator pins east, the MAC
      # channel with clk_obs in the middle of the edge, the odd accumulator
      # pins west, then the tables: peak 2 (pins west, facing the odd
      # accumulator's back across a channel) and peak 1 (pins east) back to
      # back, and the carrier table flush with the east edge, pins west,
      # facing peak 1 across a channel.
      dict set plan [$reference getName] [list $core_x0 $core_y0 MY]
      set observation0_x [expr { $core_x0 + $reference_width + $channel }]
      set observation1_x [expr { $observation0_x + $observation_width }]
      dict set plan [$observation0 getName] [list $observation0_x $core_y0 R0]
      dict set plan [$observation1 getName] [list $observation1_x $core_y0 MY]
      set observation_pin_edge [expr { $observation1_x + $observation_width }]
      set accumulator_x [expr { $observation_pin_edge + 4 * $keepout + $pin_stretch }]
      set odd_x [expr { $accumulator_x + $accumulator_width + $channel + 2 * $keepout }]
      dict set plan [$accumulator_even getName] [list $accumulator_x $core_y0 MY]
      dict set plan [$accumulator_odd getName] [list $odd_x $core_y0 R0]
      set x [expr { $odd_x + $accumulator_width + $channel + 2 * $keepout }]
      dict set plan [[dict get $tables pk2] getName] [list $x $core_y0 R0]
      set pk1_x1 [expr { $x + 2 * $table_width }]
      dict set plan [[dict get $tables pk1] getName] [list [expr { $x + $table_width }] $core_y0 MY]
      set car_x [expr { $core_x1 - $table_width }]
      if { $car_x - $pk1_x1 < $channel + 2 * $keepout } {
        utl::error FLW 913 "south row does not fit: [format %.2f [expr { $car_x - $pk1_x1 }]] um between the tables"
      }
      dict set plan [[dict get $tables car] getName] [list $car_x $core_y0 R0]
      set bands [dict create \
        south_top [expr { $core_y0 + $accumulator_height }] \
        west_free [list [list [expr { $core_y0 + $reference_height + 2 * $keepout }] $core_y1]] \
        observation_pins [list [expr { $observation_pin_edge + 2 * $keepout }] \
          [expr { $observation_pin_edge + 2 * $keepout + $pin_stretch }]] \
        accumulator_x0 $accumulator_x \
        accumulator_group [expr { $odd_x + $accumulator_width - $accumulator_x }] \
        accumulator_pin_edge [expr { $accumulator_x + $accumulator_width }] \
        held {}]
    }
    default {
      utl::error FLW 914 "unknown MACRO_ARRANGEMENT $arrangement"
    }
  }
  return [list $plan $bands]
}
