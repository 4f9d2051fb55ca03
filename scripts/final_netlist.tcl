set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(CHECK_DEF)
set netlist $::env(CHECK_NETLIST_OUT)
if { ![file exists $def] } {
  puts "error: no layout at $def"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fake*.lef] {
  read_lef $lef
}
read_def $def

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "netlist of $def in $netlist"
