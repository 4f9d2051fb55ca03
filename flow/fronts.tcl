set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout [expr { round($::env(MACRO_KEEPOUT_UM) * $dbu) }]
set strip [expr { round($::env(MACRO_PIN_STRIP_UM) * $dbu) }]
set core [$block getCoreArea]

# In front of each accumulator's pin strip, global placement holds cells to
# half density over 10.8 um, since the wires into its 523 pins meet the
# solver's logic there and global routing overflowed by a track. The taps
# under these blockages would fail the detailed placer's check, so the
# blockages go again once global placement is done.
set front 10.8
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        set pin_x [expr { $pin_x + $x }]
        incr pins
      }
    }
  }
  set west [expr { $pin_x / $pins - [$box xMin] < [$box xMax] - $pin_x / $pins }]
  set reach [expr { ($keepout + $strip) / double($dbu) }]
  if { $west } {
    set x1 [expr { [$box xMin] / double($dbu) - $reach }]
    set x0 [expr { $x1 - $front }]
  } else {
    set x0 [expr { [$box xMax] / double($dbu) + $reach }]
    set x1 [expr { $x0 + $front }]
  }
  set y0 [expr { [$core yMin] / double($dbu) }]
  set y1 [expr { ([$box yMax] + $keepout) / double($dbu) + $front }]
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 50
  puts [format "half-density front of %s: %.2f %.2f %.2f %.2f" [$inst getName] $x0 $y0 $x1 $y1]
}
