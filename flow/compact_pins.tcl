# Pins of the compact outline. Every port keeps the edge, layer, shape and
# order along its edge that it has in PIN_POSITIONS_DEF (release 1.1's final
# layout); positions along the shorter edges are placed again:
#   north   every pin moved with the middle of the edge (clk_dp in the
#           middle, resets and test pins beside it, scan pins either side)
#   south   clk_obs in the middle, the observation pins spread over the
#           stretch between the observation memories and the accumulators
#   west    the status pins and the sample pins, each group spread over a
#           free stretch of the edge (between tables in the west column)
#   east    each branch's drive pins over a third of the edge above the
#           southern band, carrier on top
# Within a group the pins keep their order, and their spacing where the
# group fits its stretch, on the layer's tracks. The run stops on a port that the DEF lacks, a line that it
# cannot read, or pins that would come closer than two tracks.
source [file join [file dirname [info script]] compact_geometry.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set core [$block getCoreArea]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
lassign [compact_plan] plan bands
set keepout $::env(MACRO_KEEPOUT_UM)
set middle [expr { $die_width / 2 }]

# the start layout's pins: name -> layer, shape, centre (um)
proc read_def_pins { def_file } {
  set file [open $def_file]
  set in_pins 0
  set name ""
  set special 0
  set scale ""
  set pins {}
  set old_die {}
  while { [gets $file line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;$} $line -> units] } {
      set scale [expr { 1.0 / $units }]
    }
    if { [regexp {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;$} $line -> w h] } {
      set old_die [list [expr { $w * $scale }] [expr { $h * $scale }]]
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
    if { $special || $name eq "" || $line eq "+ PORT" } {
      continue
    }
    if { [regexp {^\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)$} $line -> layer x0 y0 x1 y1] } {
      continue
    }
    if { [regexp {^\+ (FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) N ;$} $line -> status x y] && $layer ne "" } {
      dict set pins [regsub -all {\\} $name {}] [list $layer $x0 $y0 $x1 $y1 [expr { $x * $scale }] [expr { $y * $scale }]]
      set name ""
      continue
    }
    error "pins: cannot read line '$line' of $def_file"
  }
  close $file
  if { [llength $old_die] != 2 || $scale eq "" } {
    error "pins: $def_file gives no units or die area before its pins"
  }
  return [list $pins $old_die]
}

lassign [read_def_pins $::env(PIN_POSITIONS_DEF)] old_pins old_die
lassign $old_die old_width old_height
set old_middle [expr { $old_width / 2 }]

# edge of each start pin
proc edge_of { x y width height } {
  return [lindex [lsort -real -index 1 [list [list west $x] [list east [expr { $width - $x }]] \
    [list south $y] [list north [expr { $height - $y }]]]] 0 0]
}

# groups: edge, name pattern, target stretch along the edge (um), or "move"
# for a shift with the edge's middle
set west_free [dict get $bands west_free]
if { [llength $west_free] >= 2 } {
  set status_stretch [lindex $west_free 0]
  set sample_stretch [lindex $west_free 1]
} else {
  lassign [lindex $west_free 0] low high
  set centre [expr { ($low + $high) / 2 }]
  if { $high - $low >= 62 } {
    # as in the release: samples over 40 um in the middle, status below
    set status_stretch [list $low [expr { $centre - 21 }]]
    set sample_stretch [list [expr { $centre - 20 }] [expr { $centre + 20 }]]
  } else {
    # status in the lower quarter, samples above
    set quarter [expr { $low + ($high - $low) / 4 }]
    set status_stretch [list $low $quarter]
    set sample_stretch [list [expr { $quarter + 1 }] $high]
  }
}
set east_low [expr { [dict get $bands south_top] + 2 * $keepout }]
set band_height [expr { ($core_y1 - $east_low) / 3.0 }]
set groups [list \
  [list west {sts_*} $status_stretch] \
  [list west {s_axis_*} $sample_stretch] \
  [list east {drv_pk2_*} [list $east_low [expr { $east_low + $band_height }]]] \
  [list east {drv_pk1_*} [list [expr { $east_low + $band_height }] [expr { $east_low + 2 * $band_height }]]] \
  [list east {drv_car_*} [list [expr { $east_low + 2 * $band_height }] $core_y1]] \
  [list south {obs_*} [dict get $bands observation_pins]] \
  [list south clk_obs move] \
  [list north * move]]

set tracks_pitch 0.048
set placed {}
foreach group $groups {
  lassign $group edge pattern stretch
  set members {}
  dict for {name pin} $old_pins {
    lassign $pin layer x0 y0 x1 y1 x y
    if { [dict exists $placed $name] || ![string match $pattern $name] } {
      continue
    }
    if { [edge_of $x $y $old_width $old_height] ne $edge } {
      continue
    }
    set along [expr { $edge in {west east} ? $y : $x }]
    lappend members [list $name $along]
  }
  if { [llength $members] == 0 } {
    error "pins: no $edge pins match $pattern in $::env(PIN_POSITIONS_DEF)"
  }
  set members [lsort -real -index 1 $members]
  set old_low [lindex $members 0 1]
  set old_high [lindex $members end 1]
  if { $stretch eq "move" } {
    set shift [expr { $middle - $old_middle }]
    set low [expr { $old_low + $shift }]
    set high [expr { $old_high + $shift }]
  } else {
    lassign $stretch low high
    set low [expr { $low + 0.1 }]
    set high [expr { $high - 0.1 }]
  }
  # a group that fits keeps its spacing, centred in the stretch; one that
  # does not is spread evenly over it
  set count [llength $members]
  set fits [expr { $old_high - $old_low <= $high - $low }]
  set previous -1e9
  set index 0
  foreach member $members {
    lassign $member name along
    lassign [dict get $old_pins $name] layer x0 y0 x1 y1 x y
    # on the layer's tracks, which keep the start pins' offset: a group that
    # keeps its spacing moves by whole tracks
    set pitch [expr { round($tracks_pitch * $dbu) }]
    set along_dbu [expr { round($along * $dbu) }]
    if { $fits } {
      set shift [expr { (($low + $high) - ($old_low + $old_high)) / 2 * $dbu }]
      set new [expr { ($along_dbu + round($shift / $pitch) * $pitch) / double($dbu) }]
    } else {
      set new [expr { $low + $index * ($high - $low) / ($count - 1) }]
      set offset [expr { $along_dbu % $pitch }]
      set new [expr { (round(($new * $dbu - $offset) / double($pitch)) * $pitch + $offset) / double($dbu) }]
    }
    incr index
    if { $new - $previous < 2 * $tracks_pitch - 0.001 } {
      error "pins: $name would stand [format %.3f [expr { $new - $previous }]] um from its neighbour on the $edge edge"
    }
    set previous $new
    switch -- $edge {
      west { set cx $x; set cy $new }
      east { set cx [expr { $die_width - ($old_width - $x) }]; set cy $new }
      south { set cx $new; set cy $y }
      north { set cx $new; set cy [expr { $die_height - ($old_height - $y) }] }
    }
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      error "pins: $::env(PIN_POSITIONS_DEF) has pin $name, which the netlist lacks"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr { round($cx * $dbu) + $x0 }] [expr { round($cy * $dbu) + $y0 }] \
      [expr { round($cx * $dbu) + $x1 }] [expr { round($cy * $dbu) + $y1 }]
    $bpin setPlacementStatus FIRM
    dict set placed $name $edge
  }
  puts [format "pins: %-10s %-5s %3d pins, %s, up to %8.3f um" $pattern $edge $count \
    [expr { $fits ? "spacing kept" : "spread evenly" }] $previous]
}

set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]] } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] } {
  error "pins: [llength $missing] ports placed by no group, such as [lindex $missing 0]"
}
puts "pins: [dict size $placed] signal pins in release order"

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
controller_region occ_dp {^u_occ_dp[./]} [expr { $middle - 6 }] [expr { $core_y1 - 5.4 }] [expr { $middle + 6 }] $core_y1
set obs_left [expr { max($middle - 6, [dict get $bands accumulator_pin_edge] + $keepout) }]
controller_region occ_obs {^u_occ_obs[./]} $obs_left $core_y0 [expr { $obs_left + 12 }] [expr { $core_y0 + 5.4 }]

# Units held to one side of the macros by the arrangement. The placer takes a
# region's area from the rest of the core, so a region whose east or north
# end is left open is made as wide or as high as the unit's cells need at
# HELD_DENSITY, with the scan swap's growth.
foreach held [dict get $bands held] {
  lassign $held name pattern x0 y0 x1 y1
  if { $x1 eq "" || $y1 eq "" } {
    set area 0.0
    foreach inst [$block getInsts] {
      if { [regexp $pattern [plain_name $inst]] } {
        set master [$inst getMaster]
        set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
        if { [string match DFFHQN* [$master getName]] } {
          set area [expr { $area + 0.0729 }]
        }
      }
    }
    if { $x1 eq "" } {
      set x1 [expr { $x0 + $area / $::env(HELD_DENSITY) / ($y1 - $y0) }]
    } else {
      set y1 [expr { $y0 + $area / $::env(HELD_DENSITY) / ($x1 - $x0) }]
    }
    puts [format "region %s: %.0f um2 of cells in %.1f x %.1f um" $name $area [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
  }
  controller_region $name $pattern $x0 $y0 $x1 $y1
}
