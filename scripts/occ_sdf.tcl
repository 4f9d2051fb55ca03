# delays of the final layout at one corner, for the clock controller simulation
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(OCC_CORNER)
set memories {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}

foreach input [list $::env(OCC_DEF) $::env(OCC_SPEF)] {
    if { ![file exists $input] } {
        puts "error: $input is missing"
        exit 1
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] 0]
    }
}
foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
}
read_def $::env(OCC_DEF)
read_spef $::env(OCC_SPEF)

# parasitics of another layout would leave nets at zero wire delay
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated 0
foreach line [split [sta::redirect_string_end] "\n"] {
    set pin [string trim $line]
    if { $pin eq "" || [string match "Found*" $pin] } {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if { $net eq "" || $net eq "NULL" } {
        continue
    }
    if { [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0 } {
        incr unannotated
    }
}
if { $unannotated > 0 } {
    puts "error: $unannotated driven nets have no parasitics in $::env(OCC_SPEF)"
    exit 1
}

# No clock is declared, so every clock net is timed with its real slew rather
# than an ideal one. The pins get the drivers that the limits give them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

write_verilog $::env(OCC_NETLIST)
write_sdf -divider . -digits 2 -compute_unused_arcs $::env(OCC_SDF)
