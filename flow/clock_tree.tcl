set block [ord::get_db_block]

# Macro clock pins leave their nets before the tree is built, or the builder
# gives them a tree of their own. The repair step hangs them on the register
# tree.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins set aside"

# the controllers' mux and root gates in SLVT, to keep their pair within 70 ps
set swapped 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { [regexp {^u_occ_(dp|obs)[./]} $name] && ([string match ICG* $master] || [regexp {[./]u_mux[./]u_cell$} $name]) \
      && [regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] } {
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr swapped
  }
}
puts "clock tree: $swapped controller cells in SLVT"

# trunk rule and wire values
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
set_wire_rc -clock -layers {M6 M7}
