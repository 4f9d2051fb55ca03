set limit_pct 35.0

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set failed 0
set platform [setting CHECK_PLATFORM $::env(FLOW_HOME)/platforms/asap7]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fake*.lef] {
  read_lef $lef
}

set def [setting CHECK_DEF ""]
set netlist [setting CHECK_NETLIST ""]
if { $def ne "" && [file exists $def] } {
  read_def $def
  set source $def
} elseif { $netlist ne "" && [file exists $netlist] } {
  read_verilog $netlist
  link_design charleston
  set source $netlist
} else {
  puts "FAIL no layout or netlist: set CHECK_DEF or CHECK_NETLIST"
  puts "0 passed, 1 failed"
  exit 1
}

# Logic cells are masters of LEF class CORE (ties included). Fill and decap
# (CORE SPACER), taps (CORE WELLTAP), end caps and macros are left out.
set counted 0
set slvt 0
set flavours {}
set left_out {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if { ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
       || [regexp {^(FILLER|DECAP|TAPCELL)} $name] } {
    dict incr left_out $type
    continue
  }
  if { ![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour] } {
    puts "FAIL $name ([$inst getName]) has no threshold suffix"
    incr failed
    continue
  }
  dict incr flavours $flavour
  incr counted
  if { $flavour eq "SL" } {
    incr slvt
  }
}

puts "read $source"
dict for {type count} $left_out {
  puts "left out: $count of class $type"
}
dict for {flavour count} $flavours {
  puts [format "flavour %-4s %7d cells" $flavour $count]
}
if { $counted == 0 } {
  puts "FAIL no logic cells found"
  puts "0 passed, 1 failed"
  exit 1
}

set share [expr { 100.0 * $slvt / $counted }]
puts [format "FIGURE slvt_share_pct %.2f" $share]
puts "$slvt of $counted logic cells are SLVT"
set passed 0
if { $share <= $limit_pct } {
  incr passed
} else {
  incr failed
  puts [format "FAIL SLVT share %.2f%%, limit %.0f%%" $share $limit_pct]
}
puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
