# hand-off views of one mode and corner, in a session of their own
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)
set memories {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}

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
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# A driving cell would be counted into every arc of the model, so the
# ports get a plain input slew instead; the SoC adds its own drivers.
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$mode.sdc
set_input_transition 10 [all_inputs]
set_propagated_clock [all_clocks]
write_timing_model -library_name charleston_${mode}_${corner} $out/charleston_${mode}_${corner}.lib

if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef $out/charleston.lef
    write_verilog $out/charleston.v
    write_sdc $out/charleston_func.sdc
}
