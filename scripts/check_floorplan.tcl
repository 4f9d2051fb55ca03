# flow settings, design and chain description as the environment names them;
# LAYOUT_CONFIG lists the settings files, a later one overriding an earlier
set settings {}
foreach path $::env(LAYOUT_CONFIG) {
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    if { [regexp {^export\s+(\w+)\s*\??=\s*(\S.*)$} $line -> name value] } {
      dict set settings $name [string trim $value]
    }
  }
  close $config
}

set design $::env(LAYOUT_DESIGN)
if { [file extension $design] == ".def" } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc result { rule ok detail } {
  global failures
  puts [format "%-4s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $rule $detail]
  if { !$ok } {
    incr failures
  }
}

proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set keepout [dict get $settings MACRO_KEEPOUT_UM]
set channel [dict get $settings MACRO_CHANNEL_UM]
set tolerance 0.3

# outline: 1.5:1 and the configuration's own die
set planned_width [dict get $settings DIE_WIDTH_UM]
set planned_height [dict get $settings DIE_HEIGHT_UM]
result outline [expr { abs($die_width / $die_height - 1.5) < 0.01 \
    && abs($die_width - $planned_width) < 0.001 && abs($die_height - $planned_height) < 0.001 }] \
  [format "die %.3f x %.3f um against %.3f x %.3f um" $die_width $die_height $planned_width $planned_height]

# utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set utilization [expr { 100.0 * $used / $core_area }]
set target [expr { 100.0 * [dict get $settings TARGET_UTILIZATION] }]
result utilization [expr { abs($utilization - $target) <= 2.0 }] \
  [format "%.1f%% against %.0f%% +-2 (%.0f of %.0f um2)" $utilization $target $used $core_area]

# macros by name
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    dict set macros [string map {\\ ""} [$inst getName]] $inst
  }
}
proc macro { pattern } {
  global macros
  foreach name [dict keys $macros] {
    if { [regexp $pattern $name] } {
      return [dict get $macros $name]
    }
  }
  return NULL
}
proc box_of { inst } {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# the edge that carries a macro's signal pins, from their shapes
proc pin_side { inst } {
  lassign [box_of $inst] x0 y0 x1 y1
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      continue
    }
    set x [um $x]
    set y [um $y]
    set near [lindex [lsort -real -index 1 [list [list west [expr { $x - $x0 }]] [list east [expr { $x1 - $x }]] \
      [list south [expr { $y - $y0 }]] [list north [expr { $y1 - $y }]]]] 0 0]
    dict incr sums $near
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

set tables {}
foreach branch {car pk1 pk2} {
  dict set tables $branch [macro "^u_${branch}\[./\]u_table\[./\]u_macro$"]
}
set reference [macro {^u_ref_ram[./]u_macro$}]
set observation0 [macro {^u_obs_ram0[./]u_macro$}]
set observation1 [macro {^u_obs_ram1[./]u_macro$}]
set even [macro {^u_solver[./]u_acc_even[./]u_macro$}]
set odd [macro {^u_solver[./]u_acc_odd[./]u_macro$}]
set found [expr { [dict size $macros] == 8 }]
foreach inst [list {*}[dict values $tables] $reference $observation0 $observation1 $even $odd] {
  if { $inst == "NULL" } {
    set found 0
  }
}
result macros_found $found "[dict size $macros] macros"

set arrangement [expr { [dict exists $settings MACRO_ARRANGEMENT] ? [dict get $settings MACRO_ARRANGEMENT] : "column" }]
if { $found && $arrangement eq "memory_column" } {
  # Compact outline: the capture memories flush with the west edge, pins
  # east, the reference memory lowest; the table column across their
  # channel, pin edge at COLUMN_EDGE_UM, peak 2 lowest and the carrier on top.
  set line [dict get $settings COLUMN_EDGE_UM]
  set previous_top -1
  set memories_ok 1
  set memory_edge 0
  set detail {}
  foreach inst [list $reference $observation0 $observation1] {
    lassign [box_of $inst] x0 y0 x1 y1
    set side [pin_side $inst]
    if { abs($x0 - $core_x0) > $tolerance || $side ne "east" || $y0 < $previous_top } {
      set memories_ok 0
    }
    set previous_top $y1
    set memory_edge [expr { max($memory_edge, $x1) }]
    lappend detail [format "%s at %.2f %.2f pins %s" [lindex [split [string map {\\ ""} [$inst getName]] .] 0] $x0 $y0 $side]
  }
  result memory_column $memories_ok [join $detail ", "]
  set previous_top -1
  set tables_ok 1
  set detail {}
  set column_x0 1e9
  foreach branch {pk2 pk1 car} {
    set inst [dict get $tables $branch]
    lassign [box_of $inst] x0 y0 x1 y1
    set side [pin_side $inst]
    if { abs($x1 - $line) > $tolerance || $side ne "east" || $y0 < $previous_top } {
      set tables_ok 0
    }
    set previous_top $y1
    set column_x0 [expr { min($column_x0, $x0) }]
    lappend detail [format "%s pins %s at y %.1f" $branch $side $y0]
  }
  set channel_width [expr { $column_x0 - $memory_edge }]
  result table_column [expr { $tables_ok && $channel_width >= $channel + 2 * $keepout - $tolerance }] \
    [format "pin edge x %.2f against %.2f, memory channel %.1f um; %s" $x1 $line $channel_width [join $detail ", "]]
  lassign [box_of $even] even_x0 even_y0 even_x1 even_y1
  lassign [box_of $odd] odd_x0 odd_y0 odd_x1 odd_y1
  set even_side [pin_side $even]
  set odd_side [pin_side $odd]
  set group [expr { $core_x1 - min($even_x0, $odd_x0) }]
  result accumulators [expr { min($even_x0, $odd_x0) >= $line && $even_y0 - $core_y0 < $tolerance \
      && $odd_y0 - $core_y0 < $tolerance && $even_side == "east" && $odd_side == "west" \
      && $even_x1 < $odd_x0 && $group >= 130 }] \
    [format "even %s pins %s, odd %s pins %s, group %.1f um wide" [$even getOrient] $even_side \
      [$odd getOrient] $odd_side $group]
} elseif { $found && $arrangement ne "column" } {
  result arrangement 0 "no floorplan rules for the arrangement $arrangement"
} elseif { $found } {
  # table column: pin edges east, a quarter of the width in, bands from the top
  set column_x {}
  set width [expr { $core_x1 - $core_x0 }]
  lassign [box_of $even] even_x0 even_y0 even_x1 even_y1
  lassign [box_of $odd] odd_x0 odd_y0 odd_x1 odd_y1
  set band_floor [expr { max($even_y1, $odd_y1) + 2 * $keepout }]
  set band_height [expr { ($core_y1 - $band_floor) / 3.0 }]
  set band 0
  foreach branch {pk2 pk1 car} {
    set inst [dict get $tables $branch]
    lassign [box_of $inst] x0 y0 x1 y1
    lappend column_x $x1
    set middle [expr { ($y0 + $y1) / 2 }]
    set low [expr { $band_floor + $band * $band_height }]
    set high [expr { $low + $band_height }]
    set side [pin_side $inst]
    result table_$branch [expr { $side == "east" && $middle >= $low && $middle <= $high }] \
      [format "%s, pins %s, centre y %.1f in band %.1f to %.1f" [$inst getOrient] $side $middle $low $high]
    incr band
  }
  set line [lindex $column_x 0]
  set aligned [expr { abs([lindex $column_x 1] - $line) < $tolerance && abs([lindex $column_x 2] - $line) < $tolerance }]
  set quarter [expr { ($line - $core_x0) / $width }]
  result table_column [expr { $aligned && $quarter > 0.2 && $quarter < 0.3 }] \
    [format "pin edge x %.2f, %.2f of the width" $line $quarter]

  # southern band: west of the column the capture memories, east of it the accumulators
  foreach inst [list $reference $observation0 $observation1] {
    lassign [box_of $inst] x0 y0 x1 y1
    result south_west_[lindex [split [string map {\\ ""} [$inst getName]] .] 0] \
      [expr { $x1 <= $line + $tolerance && $y0 - $core_y0 < $tolerance }] \
      [format "%s at %.2f %.2f, pins %s" [$inst getOrient] $x0 $y0 [pin_side $inst]]
  }
  set even_side [pin_side $even]
  set odd_side [pin_side $odd]
  set group [expr { $core_x1 - min($even_x0, $odd_x0) }]
  result accumulators [expr { min($even_x0, $odd_x0) >= $line && $even_y0 - $core_y0 < $tolerance \
      && $odd_y0 - $core_y0 < $tolerance && $even_side == "east" && $odd_side == "west" \
      && $even_x1 < $odd_x0 && $group >= 130 }] \
    [format "even %s pins %s, odd %s pins %s, group %.1f um wide" [$even getOrient] $even_side \
      [$odd getOrient] $odd_side $group]

}

if { $found } {
  # keep-outs: a halo on every macro, no row inside it, a blockage in every narrow gap
  set halos 1
  foreach inst [dict values $macros] {
    set halo [$inst getHalo]
    if { $halo == "NULL" || [um [$halo xMin]] < $keepout - 0.001 } {
      set halos 0
    }
  }
  set crowded 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst [dict values $macros] {
      set box [$inst getBBox]
      set margin [expr { round($keepout * $dbu) - 1 }]
      if { [$row_box xMin] < [$box xMax] + $margin && [$row_box xMax] > [$box xMin] - $margin \
          && [$row_box yMin] < [$box yMax] + $margin && [$row_box yMax] > [$box yMin] - $margin } {
        incr crowded
      }
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [box_of $blockage]
  }
  proc covered { x0 y0 x1 y1 } {
    global blockages
    foreach box $blockages {
      lassign $box bx0 by0 bx1 by1
      if { $bx0 <= $x0 + 0.01 && $by0 <= $y0 + 0.01 && $bx1 >= $x1 - 0.01 && $by1 >= $y1 - 0.01 } {
        return 1
      }
    }
    return 0
  }
  set open_gaps {}
  foreach a [dict values $macros] {
    lassign [box_of $a] ax0 ay0 ax1 ay1
    foreach b [dict values $macros] {
      if { $a == $b } {
        continue
      }
      lassign [box_of $b] bx0 by0 bx1 by1
      set gap [expr { $bx0 - $ax1 }]
      if { $gap > $keepout && $gap < $channel && min($ay1, $by1) > max($ay0, $by0) \
          && ![covered $ax1 [expr { max($ay0, $by0) }] $bx0 [expr { min($ay1, $by1) }]] } {
        lappend open_gaps "[$a getName] east"
      }
      set gap [expr { $by0 - $ay1 }]
      if { $gap > $keepout && $gap < $channel && min($ax1, $bx1) > max($ax0, $bx0) \
          && ![covered [expr { max($ax0, $bx0) }] $ay1 [expr { min($ax1, $bx1) }] $by0] } {
        lappend open_gaps "[$a getName] north"
      }
    }
    foreach {gap x0 y0 x1 y1} [list [expr { $ax0 - $core_x0 }] $core_x0 $ay0 $ax0 $ay1 \
        [expr { $core_x1 - $ax1 }] $ax1 $ay0 $core_x1 $ay1 \
        [expr { $ay0 - $core_y0 }] $ax0 $core_y0 $ax1 $ay0 \
        [expr { $core_y1 - $ay1 }] $ax0 $ay1 $ax1 $core_y1] {
      if { $gap > $keepout && $gap < $channel && ![covered $x0 $y0 $x1 $y1] } {
        lappend open_gaps "[$a getName] to core edge"
      }
    }
  }
  result keepouts [expr { $halos && $crowded == 0 && [llength $open_gaps] == 0 }] \
    "halos [expr { $halos ? {on every macro} : {missing} }], $crowded rows inside a keep-out, [llength $open_gaps] narrow gaps unblocked [join $open_gaps {; }]"
}

# pins by edge
set sides {
  {s_axis_* west} {sts_* west} {drv_* east} {obs_* south} {clk_obs south}
  {clk_dp north} {rst_* north} {scan_* north} {test_* north}
}
set misplaced {}
set drive_heights {}
set signal_ports 0
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  set name [$port getName]
  set expected ""
  foreach entry $sides {
    if { [string match [lindex $entry 0] $name] } {
      set expected [lindex $entry 1]
      break
    }
  }
  lassign [$port getFirstPinLocation] placed x y
  if { !$placed } {
    lappend misplaced "$name unplaced"
    continue
  }
  set x [um $x]
  set y [um $y]
  set near [lindex [lsort -real -index 1 [list [list west $x] [list east [expr { $die_width - $x }]] \
    [list south $y] [list north [expr { $die_height - $y }]]]] 0 0]
  if { $near != $expected } {
    lappend misplaced "$name on $near"
  }
  if { [regexp {^drv_(car|pk1|pk2)_} $name -> branch] } {
    dict lappend drive_heights $branch $y
  }
  if { $name in {clk_dp clk_obs} && abs($x - $die_width / 2) > 1.0 } {
    lappend misplaced "$name off the middle at x $x"
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if { [[$shape getTechLayer] getRoutingLevel] > 7 } {
        lappend misplaced "$name on [[$shape getTechLayer] getName]"
      }
    }
  }
}
result pin_sides [expr { [llength $misplaced] == 0 }] \
  "$signal_ports ports checked[expr { [llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : "" }]"
if { $found } {
  set order_ok [expr { [tcl::mathfunc::min {*}[dict get $drive_heights car]] > [tcl::mathfunc::max {*}[dict get $drive_heights pk1]] \
    && [tcl::mathfunc::min {*}[dict get $drive_heights pk1]] > [tcl::mathfunc::max {*}[dict get $drive_heights pk2]] \
    && [tcl::mathfunc::min {*}[dict get $drive_heights pk2]] > max($even_y1, $odd_y1) }]
  result drive_pin_bands $order_ok "carrier over peak 1 over peak 2, all above the accumulators"
}

# signal routing layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      set layer [$decoder getLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > 7 } {
        incr high_wires
      }
    }
  }
}
result routing_layers [expr { [[$tech findLayer $top_layer] getRoutingLevel] <= 7 && $high_wires == 0 }] \
  "signal layers up to $top_layer, $high_wires signal shapes above M7"

# scan chains traced through the netlist from each scan_in to its scan_out,
# through the buffers and inverter pairs that repair adds and the lockup latches
proc next_stage { net } {
  set found {}
  set queue [list [list $net 0 0]]
  set seen {}
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inversions latched
    set queue [lrange $queue 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "OUTPUT" } {
        lappend found [list port [$port getName] $inversions $latched]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set through -1
      set behind $latched
      if { [string match SDFH* $master] && $pin == "SI" } {
        lappend found [list flop $inst $inversions $latched]
      } elseif { [regexp {^(BUF|HB)} $master] } {
        set through $inversions
      } elseif { [string match DLL* $master] && $pin == "D" } {
        set through $inversions
        set behind 1
      } elseif { [regexp {^(INV|CKINV)} $master] } {
        set through [expr { $inversions + 1 }]
      }
      if { $through >= 0 } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [list [$output getNet] $through $behind]
          }
        }
      }
    }
  }
  return $found
}

set chain_count [dict get $settings SCAN_CHAIN_COUNT]
set lengths {}
set parities {}
set broken {}
set flops_seen 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    lappend broken "scan_in\[$chain\] unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set current ""
  while { 1 } {
    set stages [next_stage $net]
    set flops [lsearch -all -inline -index 0 $stages flop]
    set ports [lsearch -all -inline -index 0 $stages port]

    # A synchronizer's first stage must feed only its second stage, so it may
    # neither end a chain nor launch into a lockup latch.
    if { $current ne "" && [regexp {\.stage1_q} [string map {\\ ""} [$current getName]]] \
        && ([llength $flops] == 0 || [lindex $flops 0 3]) } {
      lappend broken "chain $chain: synchronizer first stage [string map {\\ ""} [$current getName]] ends the chain or feeds a lockup latch"
    }
    if { [llength $flops] == 1 } {
      set current [lindex $flops 0 1]
      incr length
      set inversions [expr { $inversions + [lindex $flops 0 2] + 1 }]
      set net [[[lindex $flops 0 1] findITerm QN] getNet]
      if { $net == "NULL" } {
        lappend broken "chain $chain open after $length"
        break
      }
    } elseif { [llength $flops] == 0 && [llength $ports] > 0 } {
      # the last flop may also drive a functional output
      set end [lsearch -exact -inline -index 1 $ports "scan_out\[$chain\]"]
      if { $end == "" } {
        lappend broken "chain $chain ends on [lindex $ports 0 1]"
      } else {
        set inversions [expr { $inversions + [lindex $end 2] }]
      }
      break
    } else {
      lappend broken "chain $chain stops after $length ([llength $flops] flops and [llength $ports] ports next)"
      break
    }
  }
  lappend lengths $length
  lappend parities [expr { $inversions % 2 }]
  incr flops_seen $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set balanced [expr { [llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 }]
result scan_chains [expr { $balanced && [llength $broken] == 0 && $flops_seen == $scan_flops }] \
  "[llength $lengths] of $chain_count chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $flops_seen of $scan_flops scan flops[expr { [llength $broken] ? ", [join $broken {, }]" : "" }]"

# the chain description must match the netlist, lengths and output inversions
if { [file exists $::env(LAYOUT_CHAINS)] } {
  set listed {}
  set listed_parities {}
  set description [open $::env(LAYOUT_CHAINS)]
  foreach line [split [read $description] "\n"] {
    if { [regexp {^chain (\d+) \S+ \S+ (\d+) (\d+) (\d+)} $line -> chain length lockups parity] } {
      lappend listed $length
      lappend listed_parities $parity
    }
  }
  close $description
  result chain_description [expr { $listed == $lengths && $listed_parities == $parities }] \
    "[llength $listed] chains listed, lengths and output inversions [expr { $listed == $lengths && $listed_parities == $parities ? {as traced} : {differ from the netlist} }]"
} else {
  result chain_description 0 "no chain description at $::env(LAYOUT_CHAINS)"
}

puts "floorplan check: $failures failures"
if { $failures } {
  exit 1
}
