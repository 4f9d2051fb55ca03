set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded {^u_(occ|rst)_(dp|obs)[./]}

# the masters differ in pins, so each flop is rebuilt under its own name
proc rebuild { inst master scan_enable } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  $inst rename "${name}_swapped"
  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  if { $group != "NULL" } {
    $group addInst $twin
  }
  odb::dbInst_destroy $inst
}

# a pin left to a constant gives way to a new driver
proc release { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return
  }
  $iterm disconnect
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

# scan twins, except in the controllers and the reset synchronizers
set swapped 0
set kept 0
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_\w+$} $master -> drive] } {
    continue
  }
  if { [regexp $excluded [string map {\\ ""} [$inst getName]]] } {
    incr kept
    continue
  }
  # registers stay LVT, whatever flavour the floorplan's timing repair gave them
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  if { $twin == "NULL" } {
    utl::error FLW 910 "no scan twin for $master"
  }
  lappend swaps $inst $twin
}
foreach {inst twin} $swaps {
  rebuild $inst $twin $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept in controllers and synchronizers"

# leaf gates open in shift; the controllers' root gates have their own test enable
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && ![regexp {^u_occ_(dp|obs)[./]} [string map {\\ ""} [$inst getName]]] } {
    lappend gates $inst
  }
}
foreach inst $gates {
  set enable [$inst findITerm SE]
  release $enable
  $enable connect $scan_enable
}
puts "scan swap: [llength $gates] leaf clock gates take scan_en"
