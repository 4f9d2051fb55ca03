# static drop of one rail from the SoC's bumps, for judging the grid on a
# placed or routed database before sign-off

set design $::env(IR_DESIGN)
set rail $::env(IR_NET)
set out $::env(IR_OUT)
file mkdir $out

if { [file extension $design] eq ".odb" } {
  read_db $design
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach memory {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$memory.lef
  }
  read_def $design
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}

# sheet resistance in ohms a square and cut resistance in ohms a cut
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}

# For the breakdown, the layers in IR_IDEAL are made almost ideal, so the
# fall in drop is their share.
set ideal [expr { [info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : "" }]
dict for {layer value} $ohms {
  if { $layer in $ideal } {
    set value [expr { $value * 1e-4 }]
  }
  [$tech findLayer $layer] setResistance $value
}

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power from a list of "instance watts" lines where there is one,
# else a flat toggle rate for the cells and a fixed power for each macro
read_sdc $::env(IR_SDC)
if { [info exists ::env(IR_POWERS)] && $::env(IR_POWERS) ne "" } {
  set watts [dict create]
  set channel [open $::env(IR_POWERS) r]
  while { [gets $channel line] >= 0 } {
    dict set watts [lindex $line 0] [lindex $line 1]
  }
  close $channel
  set matched 0
  set per_object [llength [info commands psm::set_inst_power]]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [dict exists $watts $name] } {
      if { $per_object } {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
      } else {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
      }
      incr matched
    }
  }
  puts "ir: power of $matched of [dict size $watts] listed instances"
} else {
  set_power_activity -global -activity $::env(IR_ACTIVITY)
  set_power_activity -input -activity $::env(IR_ACTIVITY)
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [dict exists $::env(IR_MACRO_W) $master] } {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::env(IR_MACRO_W) $master]
    }
  }
}

# bumps: each feed point is a square of strap width on M9 at the pad's centre line
set net [$block findNet $rail]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if { $port eq "" } {
  set port [odb::dbBTerm_create $net ${rail}_bumps]
}
set pin [odb::dbBPin_create $port]
set dbu [$tech getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set half [expr { round($::env(IR_FEED_UM) * $dbu / 2.0) }]
set count 0
foreach {x y} $::env(IR_SOURCES) {
  set cx [expr { round($x * $dbu) }]
  set cy [expr { round($y * $dbu) }]
  odb::dbBox_create $pin $m9 [expr { $cx - $half }] [expr { $cy - $half }] [expr { $cx + $half }] [expr { $cy + $half }]
  incr count
}
$pin setPlacementStatus FIRM
puts "ir: $rail fed at $count points"

analyze_power_grid -net $rail -voltage_file $out/$rail.voltage.csv
