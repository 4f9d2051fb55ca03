# Global placement density of the compact outline: the release's half-density
# fronts before the accumulators' pin strips (fronts.tcl), and a cap over the
# mouth of the MAC channel between the accumulators, from their top up by
# MAC_MOUTH_UM, at MAC_MOUTH_DENSITY percent. The study's global routes
# overflowed there, where the side lanes, the CMACs and the solver's control
# meet above the channel (runs/compact.rst, study run 10). fronts_clear.tcl
# removes the caps once global placement is done.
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
set reach [expr { ($keepout + $strip) / double($dbu) + $front }]
set x0 [expr { [$west xMax] / double($dbu) + $reach }]
set x1 [expr { [$east xMin] / double($dbu) - $reach }]
set y0 [expr { max([$west yMax], [$east yMax]) / double($dbu) }]
set y1 [expr { $y0 + $::env(MAC_MOUTH_UM) }]
create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $::env(MAC_MOUTH_DENSITY)
puts [format "MAC mouth cap at %s%%: %.2f %.2f %.2f %.2f" $::env(MAC_MOUTH_DENSITY) $x0 $y0 $x1 $y1]

# The strip west of the table column, above the capture memories, holds the
# west pins' input registers. Logic that the placer puts there beyond them
# crosses the carrier table (study run 11), so global placement holds
# the strip to WEST_STRIP_DENSITY percent.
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
