# Global placement density of the compact outline: the release's half-density
# fronts before the accumulators' pin strips (fronts.tcl), each made longer by
# FRONT_EXTRA_UM, and a cap over the mouth of the MAC channel between the
# accumulators, from their top up by MAC_MOUTH_UM, at MAC_MOUTH_DENSITY
# percent. The study's global routes overflowed at the mouth, where the side
# lanes, the CMACs and the solver's control meet above the channel
# (runs/compact.rst, study run 10), and, at the compact outline's density, at
# the end of the even accumulator's front (run compact-2), where its pins'
# wires meet those that cross over it on M6. fronts_clear.tcl removes the
# caps once global placement is done.
source [file join [file dirname [info script]] fronts.tcl]

set accumulators {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" } {
    lappend accumulators [$inst getBBox]
  }
}
if { [llength $accumulators] != 2 } {
  utl::error FLW 921 "MAC mouth: [llength $accumulators] accumulators, expected 2"
}
lassign [lsort -command { apply {{a b} { expr { [$a xMin] - [$b xMin] }}} } $accumulators] west east

# the fronts' extensions, at the fronts' half density: the west accumulator's
# pins face east, the east one's west
set extra $::env(FRONT_EXTRA_UM)
set reach [expr { ($keepout + $strip) / double($dbu) + $front }]
set fy0 [expr { [$core yMin] / double($dbu) }]
set fy1 [expr { (max([$west yMax], [$east yMax]) + $keepout) / double($dbu) + $front }]
set x0 [expr { [$west xMax] / double($dbu) + $reach }]
create_blockage -region [list $x0 $fy0 [expr { $x0 + $extra }] $fy1] -max_density 50
set x1 [expr { [$east xMin] / double($dbu) - $reach }]
create_blockage -region [list [expr { $x1 - $extra }] $fy0 $x1 $fy1] -max_density 50
puts [format "front extensions of %.1f um at 50%%: x %.2f and %.2f, y %.2f to %.2f" $extra $x0 [expr { $x1 - $extra }] $fy0 $fy1]
set reach [expr { $reach + $extra }]
set x0 [expr { [$west xMax] / double($dbu) + $reach }]
set x1 [expr { [$east xMin] / double($dbu) - $reach }]
set y0 [expr { max([$west yMax], [$east yMax]) / double($dbu) }]
set y1 [expr { $y0 + $::env(MAC_MOUTH_UM) }]
create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $::env(MAC_MOUTH_DENSITY)
puts [format "MAC mouth cap at %s%%: %.2f %.2f %.2f %.2f" $::env(MAC_MOUTH_DENSITY) $x0 $y0 $x1 $y1]

# The strip west of the table column, above the capture memories, is where
# the west pins enter. Logic that the placer puts there crosses the carrier
# table (study run 11), so global placement holds the strip to
# WEST_STRIP_DENSITY percent.
set tables_x0 {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    lappend tables_x0 [[$inst getBBox] xMin]
  }
}
set column_x0 [tcl::mathfunc::min {*}$tables_x0]
set memory_top [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getType] eq "BLOCK" && [$box xMax] <= $column_x0 } {
    set memory_top [expr { max($memory_top, [$box yMax]) }]
  }
}
set x0 [expr { [$core xMin] / double($dbu) }]
set x1 [expr { ($column_x0 - $keepout) / double($dbu) }]
set y0 [expr { ($memory_top + $keepout) / double($dbu) }]
set y1 [expr { [$core yMax] / double($dbu) }]
create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $::env(WEST_STRIP_DENSITY)
puts [format "west strip cap at %s%%: %.2f %.2f %.2f %.2f" $::env(WEST_STRIP_DENSITY) $x0 $y0 $x1 $y1]
