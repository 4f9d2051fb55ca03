set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_growth 0.0729
set tap_area 0.02916
set tap_pitch 25.0
set row_height 0.27
set site_width 0.054

# synthesized area and flops to swap
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set name [string map {\\ ""} [$inst getName]]
  if { [string match DFFHQN* [$master getName]] && ![regexp {^u_(occ|rst)_(dp|obs)[./]} $name] } {
    incr scan_flops
  }
}

# The outline is fixed for the frozen RTL (doc/floorplan.rst derives it). A
# netlist that no longer fits is caught by the floorplan check's utilization
# rule rather than by a new outline.
set margin $::env(CORE_MARGIN_UM)
set die_width $::env(DIE_WIDTH_UM)
set die_height $::env(DIE_HEIGHT_UM)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

# taps: two end caps and one tap every 25 um of each row
set core_height [expr { $die_height - 2 * $margin }]
set rows [expr { floor($core_height / $row_height) }]
set taps [expr { $rows * (2 + floor(($die_width - 2 * $margin) / $tap_pitch)) }]
set used [expr { $cell_area + $macro_area + $scan_flops * $scan_growth }]

set core_area [expr { ($die_width - 2 * $margin) * ($die_height - 2 * $margin) }]
puts [format "outline: cells %.1f um2, macros %.1f um2, %d scan flops (+%.1f um2), about %.0f taps" \
  $cell_area $macro_area $scan_flops [expr { $scan_flops * $scan_growth }] $taps]
puts [format "outline: die %.3f x %.3f um, core %s, expected utilization %.1f%%" \
  $die_width $die_height $::env(CORE_AREA) [expr { 100.0 * ($used + $taps * $tap_area) / $core_area }]]
