set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [expr { round($::env(MACRO_CHANNEL_UM) * $dbu) }]
set keepout [expr { round($::env(MACRO_KEEPOUT_UM) * $dbu) }]
set core [$block getCoreArea]

set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc block_gap { name x0 y0 x1 y1 } {
  if { $x1 > $x0 && $y1 > $y0 } {
    incr ::blocked
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "blockage beside %s: %.3f %.3f %.3f %.3f" $name \
      [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
  }
}

# Rows in a gap narrower than a channel beside a macro would get no taps, so
# every such gap is blocked. Gaps within the keep-out hold no rows anyway.
set ::blocked 0
foreach a $boxes {
  lassign $a name ax0 ay0 ax1 ay1

  # core edges
  foreach {gap x0 y0 x1 y1} [list \
      [expr { $ax0 - [$core xMin] }] [$core xMin] $ay0 $ax0 $ay1 \
      [expr { [$core xMax] - $ax1 }] $ax1 $ay0 [$core xMax] $ay1 \
      [expr { $ay0 - [$core yMin] }] $ax0 [$core yMin] $ax1 $ay0 \
      [expr { [$core yMax] - $ay1 }] $ax0 $ay1 $ax1 [$core yMax]] {
    if { $gap > $keepout && $gap < $channel } {
      block_gap $name $x0 $y0 $x1 $y1
    }
  }

  # neighbours to the east and to the north
  foreach b $boxes {
    lassign $b other bx0 by0 bx1 by1
    if { $other == $name } {
      continue
    }
    set gap [expr { $bx0 - $ax1 }]
    if { $gap > $keepout && $gap < $channel } {
      block_gap $name $ax1 [expr { max($ay0, $by0) }] $bx0 [expr { min($ay1, $by1) }]
    }
    set gap [expr { $by0 - $ay1 }]
    if { $gap > $keepout && $gap < $channel } {
      block_gap $name [expr { max($ax0, $bx0) }] $ay1 [expr { min($ax1, $bx1) }] $by0
    }
  }
}
puts "narrow gaps blocked: $::blocked"

# A strip outside the halo on each macro's pin edge stays free of cells, so
# that the wires into hundreds of closely spaced pins can turn before they
# meet the placed logic. Without it, global routing overflowed beside the
# accumulators' pin edges.
set strip [expr { round($::env(MACRO_PIN_STRIP_UM) * $dbu) }]
set strips 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      set pin_x [expr { $pin_x + $x }]
      incr pins
    }
  }
  if { $pins == 0 } {
    continue
  }
  set pin_x [expr { $pin_x / $pins }]
  set west [expr { $pin_x - [$box xMin] < [$box xMax] - $pin_x }]
  if { $west } {
    set x1 [expr { max([$core xMin], [$box xMin] - $keepout) }]
    set x0 [expr { max([$core xMin], $x1 - $strip) }]
  } else {
    set x0 [expr { min([$core xMax], [$box xMax] + $keepout) }]
    set x1 [expr { min([$core xMax], $x0 + $strip) }]
  }

  # no strip in a channel that two strips would narrow below a channel's width
  set gap inf
  foreach other $boxes {
    lassign $other name ox0 oy0 ox1 oy1
    if { $name == [$inst getName] || $oy1 <= [$box yMin] || $oy0 >= [$box yMax] } {
      continue
    }
    if { $west && $ox1 <= [$box xMin] } {
      set gap [expr { min($gap, [$box xMin] - $ox1) }]
    } elseif { !$west && $ox0 >= [$box xMax] } {
      set gap [expr { min($gap, $ox0 - [$box xMax]) }]
    }
  }
  if { $gap < $channel + 2 * $strip } {
    continue
  }
  if { $x1 > $x0 } {
    odb::dbBlockage_create $block $x0 [expr { max([$core yMin], [$box yMin] - $keepout) }] \
      $x1 [expr { min([$core yMax], [$box yMax] + $keepout) }]
    incr strips
  }
}
puts "pin edge strips: $strips"

# the rows under each blockage are cut, so that no tap lands there
set boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cut 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set spans [list [list [$row_box xMin] [$row_box xMax]]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $y1 <= [$row_box yMin] || $y0 >= [$row_box yMax] } {
      continue
    }
    set remaining {}
    foreach span $spans {
      lassign $span left right
      if { $x1 <= $left || $x0 >= $right } {
        lappend remaining $span
        continue
      }
      if { $x0 > $left } {
        lappend remaining [list $left $x0]
      }
      if { $x1 < $right } {
        lappend remaining [list $x1 $right]
      }
    }
    set spans $remaining
  }
  if { [llength $spans] == 1 && [lindex $spans 0] == [list [$row_box xMin] [$row_box xMax]] } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set origin_y [$row_box yMin]
  set row_start [$row_box xMin]
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span left right
    set first [expr { int(ceil(($left - $row_start) / double($site_width))) }]
    set last [expr { int(floor(($right - $row_start) / double($site_width))) }]
    if { $last - $first >= 2 } {
      odb::dbRow_create $block ${name}_$part $site [expr { $row_start + $first * $site_width }] $origin_y \
        $orientation HORIZONTAL [expr { $last - $first }] $site_width
      incr part
    }
  }
  incr cut
}
puts "rows cut at blockages: $cut"

