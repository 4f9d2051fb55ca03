# scan_clk from its pin to the two controllers' muxes as a chain of its own.
# The tree builder gives the two mux inputs six stages to the clk_obs
# controller (166 ps at SS) and two to the clk_dp one, so scan_clk's
# insertion at the clk_obs registers comes out by chance. The chain has
# SCAN_CLOCK_CHAIN buffers evenly spaced from the pin to the clk_obs mux,
# the first of which also drives the clk_dp mux beside the pin. Its length
# sets the clk_obs side inside the clk_dp side's spread (runs/g1228.rst).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_clk] getNet]

# the builder's buffers between the pin and the muxes
set buffers {}
set sinks {}
set nets [list $port_net]
while { [llength $nets] } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match clkbuf_*scan_clk [$inst getName]] } {
      lappend buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
set dp_mux [[$block findInst u_occ_dp.u_mux.u_cell] findITerm B1]
set obs_mux [[$block findInst u_occ_obs.u_mux.u_cell] findITerm B1]
if { [llength $sinks] != 2 || $dp_mux ni $sinks || $obs_mux ni $sinks } {
  error "scan clock: scan_clk reaches [llength $sinks] pins, not the two controllers' muxes"
}

foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# buffers from the pin to the clk_obs controller
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x0 [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set y0 [expr { min([$pin_box yMin], [$core yMax] - 2 * $dbu) }]
lassign [$obs_mux getAvgXY] found x2 y2
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set stages $::env(SCAN_CLOCK_CHAIN)
set places {}
for { set stage 0 } { $stage < $stages } { incr stage } {
  set fraction [expr { double($stage) / $stages }]
  lappend places [list [expr { round($x0 + ($x2 - $x0) * $fraction) }] [expr { round($y0 + ($y2 - $y0) * $fraction) }]]
}
set input $port_net
set chain {}
set count 0
foreach place $places {
  set inst [odb::dbInst_create $block $master scan_clk_buf_$count]
  set net [odb::dbNet_create $block scan_clk_chain_$count]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  set input $net
  lappend chain $net
  incr count
}
$dp_mux connect [lindex $chain 0]
$obs_mux connect [lindex $chain end]
global_connect
puts "scan clock: [llength $buffers] builder buffers replaced by $count"
