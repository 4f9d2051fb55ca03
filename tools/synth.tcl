set parameters [lassign $argv out_dir file_list sdc_file flow_sdc_file threads slvt]
set top charleston
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# slow corner, logic in three flavours
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}

# the memories have a typical view only, and come last since the first file sets the units
set memories {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}
foreach memory $memories {
    read_liberty $nldm/$memory.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

# cells that the layout flow bars, and every register without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}

# Leaf clock gates only, in LVT, for enables shared by at least eight bits.
# The root gates are instantiated and stay as written.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 32

# Registers are LVT. SLVT logic is left to the layout's timing repair unless
# the run asks for it.
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
if {!$slvt} {
    set_dont_use {*_ASAP7_75t_SL}
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Every register of the text stays, with the value that the text gives it,
# so that the comparison with the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_dp_n rst_obs_n}

# Port budgets count from the registers' mean clock arrival, so the estimate
# takes the clock tree as ideal. With a tree depth it would time every port
# path one tree latency off, and chase the register-to-output paths.
set_layout_estimate -figures {latency 0 latency_growth 0}

# units stay apart in the names of the flat netlist
set_keep_hierarchy -all -across
set_thread_count $threads

set sources {}
set includes {}
set file [open $file_list]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {[string match +incdir+* $line]} {
        lappend includes -include [string range $line 8 end]
    } elseif {$line ne ""} {
        lappend sources $line
    }
}
close $file
foreach parameter $parameters {
    lappend includes -parameter $parameter
}
read_rtl -top $top -ignore_assertions {*}$includes {*}$sources

# a grade's constraint files source the shared ones in constraints/
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# cells by unit and by threshold flavour
set units {}
set flavours {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string match */* $name] ? [lindex [split $name /] 0] : "(top)"}]
    dict incr units $unit
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours macro
    }
}
set total [llength [get_cells *]]
set report [open $out_dir/units.rpt w]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $report [format "%-16s %7d" $unit $count]
}
puts $report [format "%-16s %7d" total $total]
close $report
set report [open $out_dir/flavours.rpt w]
foreach {flavour count} [lsort -stride 2 -index 0 $flavours] {
    puts $report [format "%-6s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report

# The layout flow reads one constraint file, so the sources of the flow's
# file are written into it. The signoff helper stays a source.
set copy [open $out_dir/$top.sdc w]
set file [open $flow_sdc_file]
set lines [split [read $file] "\n"]
close $file
while {[llength $lines]} {
    set lines [lassign $lines line]
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
        set file [open $included]
        set lines [concat [split [read $file] "\n"] $lines]
        close $file
    } else {
        puts $copy $line
    }
}
close $copy
