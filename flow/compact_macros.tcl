# Macro placement of the compact outline: the arrangement that
# MACRO_ARRANGEMENT names (compact_geometry.tcl), on track, fixed, with a halo.
source [file join [file dirname [info script]] compact_geometry.tcl]

lassign [compact_plan] plan bands
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout [expr { round($::env(MACRO_KEEPOUT_UM) * $dbu) }]
puts "arrangement: $::env(MACRO_ARRANGEMENT)"
dict for {name placement} $plan {
  lassign $placement x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst $keepout $keepout $keepout $keepout
  puts [format "macro %-32s %-4s at %8.3f %8.3f" $name $orientation \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
puts [format "accumulator group width %.1f um" [dict get $bands accumulator_group]]
