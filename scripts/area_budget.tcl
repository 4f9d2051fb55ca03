# Area budget of a placed design: the core split into macros, their halos,
# placement blockages (pin strips and narrow gaps) and rows, and the cells on
# the rows split into taps and the rest. Reads AREA_DB; prints one line a
# figure and fails on a database without rows or macros.
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc area { box } {
  global dbu
  return [expr { ([$box xMax] - [$box xMin]) / double($dbu) * ([$box yMax] - [$box yMin]) / double($dbu) }]
}
set core [area [$block getCoreArea]]
set macros 0.0
set halos 0.0
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  incr macro_count
  set box [$inst getBBox]
  set a [area $box]
  set macros [expr { $macros + $a }]
  set halo [$inst getHalo]
  if { $halo ne "NULL" } {
    set w [expr { ([$box xMax] - [$box xMin] + [$halo xMin] + [$halo xMax]) / double($dbu) }]
    set h [expr { ([$box yMax] - [$box yMin] + [$halo yMin] + [$halo yMax]) / double($dbu) }]
    set halos [expr { $halos + $w * $h - $a }]
  }
}
set rows 0.0
foreach row [$block getRows] {
  set rows [expr { $rows + [area [$row getBBox]] }]
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
    set blocked [expr { $blocked + [area [$blockage getBBox]] }]
  }
}
set taps 0.0
set cells 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" || [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set a [expr { [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu) }]
  if { [string match TAPCELL* [$master getName]] } {
    set taps [expr { $taps + $a }]
  } else {
    set cells [expr { $cells + $a }]
    incr count
  }
}
if { $rows == 0.0 || $macro_count == 0 } {
  puts "area budget: no rows or no macros in $::env(AREA_DB)"
  exit 1
}
puts [format "core            %9.1f um2" $core]
puts [format "macros          %9.1f um2  %5.1f%% of the core (%d)" $macros [expr { 100 * $macros / $core }] $macro_count]
puts [format "halos           %9.1f um2  %5.1f%%" $halos [expr { 100 * $halos / $core }]]
puts [format "blockages       %9.1f um2  %5.1f%% (pin strips and narrow gaps, hard)" $blocked [expr { 100 * $blocked / $core }]]
puts [format "rows            %9.1f um2  %5.1f%%" $rows [expr { 100 * $rows / $core }]]
puts [format "taps            %9.1f um2" $taps]
puts [format "cells           %9.1f um2  %d cells" $cells $count]
puts [format "utilization     %9.1f%%     cells, taps and macros over the core" [expr { 100 * ($cells + $taps + $macros) / $core }]]
puts [format "row density     %9.1f%%     cells and taps over the rows" [expr { 100 * ($cells + $taps) / $rows }]]
