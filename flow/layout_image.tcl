set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(LAYOUT_IMAGE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fake*.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# about 1,600 pixels across the long side, or LAYOUT_IMAGE_WIDTH
set width 1600.0
if { [info exists ::env(LAYOUT_IMAGE_WIDTH)] } {
  set width $::env(LAYOUT_IMAGE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set resolution [expr { [ord::dbu_to_microns [$die dx]] / double($width) }]

# whole layout without the supply grid, which hides the cells
set hidden {}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/Fill cell"} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution $resolution {*}$hidden $out/layout.png

# clock nets, clock cells and macros
set options {}
foreach control {"Nets/*" "Instances/StdCells/*" "Instances/StdCells/Sequential" "Instances/StdCells/Combinational" "Instances/Physical/*"} {
  lappend options -display_option [list $control false]
}
foreach control {"Nets/Clock" "Instances/StdCells/Clock tree/*" "Instances/Macro"} {
  lappend options -display_option [list $control true]
}
save_image -resolution $resolution {*}$options $out/layout_clock.png
