source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set report_dir $::env(MUTE_REPORT_DIR)
file mkdir $report_dir

# queries

# Names in the database carry a backslash before each bracket.
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

# Every object that the ECO touches is found here, and a query that matches
# nothing, or more than it should, stops the run.
proc find_one { name } {
  set inst [$::block findInst [escaped $name]]
  if { $inst == "NULL" } {
    error "mute: no instance $name"
  }
  return $inst
}

proc find_all { pattern count } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match $pattern [plain [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    error "mute: $pattern matches [llength $found] instances, not $count"
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "mute: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc location { inst } {
  return [$inst getLocation]
}

proc centre { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

# new cells and nets

set added_insts {}
set added_nets {}
set touched_nets {}

proc add_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net == "NULL" } {
    error "mute: net $name exists"
  }
  lappend ::added_nets $net
  return $net
}

# A new cell is placed at its target and legalized later, with every start
# cell locked.
proc add_cell { name master position args } {
  set lib_master [[ord::get_db] findMaster $master]
  if { $lib_master == "NULL" } {
    error "mute: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master [escaped $name]]
  if { $inst == "NULL" } {
    error "mute: instance $name exists"
  }
  lassign $position x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach { pin net } $args {
    connect $inst $pin $net
  }
  lappend ::added_insts $inst
  return $inst
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "mute: [$inst getName] has no pin $pin"
  }
  if { [$iterm getNet] != "NULL" } {
    dict set ::touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

proc output_net { inst pin name } {
  set net [add_net $name]
  connect $inst $pin $net
  return $net
}

proc offset { position dx dy } {
  lassign $position x y
  return [list [expr { $x + round($dx * 1000) }] [expr { $y + round($dy * 1000) }]]
}

# The nearest net of a buffer tree below root with the root's polarity, so
# that a new load joins the tree at a leaf instead of at its root.
proc tree_net { root position } {
  lassign $position px py
  set best $root
  lassign [driver_location $root] bx by
  set best_distance [expr { abs($bx - $px) + abs($by - $py) }]
  set queue [list $root 0]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set function [tree_function [[$inst getMaster] getName]]
      if { $function == "" } {
        continue
      }
      set out [pin_net $inst Y]
      set out_inverted [expr { $function == "inverter" ? !$inverted : $inverted }]
      if { !$out_inverted } {
        lassign [$inst getLocation] x y
        set distance [expr { abs($x - $px) + abs($y - $py) }]
        if { $distance < $best_distance } {
          set best $out
          set best_distance $distance
        }
      }
      lappend queue $out $out_inverted
    }
  }
  return $best
}

proc tree_function { master } {
  if { [regexp {^(BUF|HB)} $master] } {
    return buffer
  }
  if { [regexp {^INV} $master] } {
    return inverter
  }
  return ""
}

proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  error "mute: net [$net getName] has no driver"
}

# The worst paths into a group of pins, setup at the slow corner and hold at
# the fast one, for the functional clock and for scan shift.
proc report_group { label group pins } {
  foreach clock {clk_dp scan_clk} {
    foreach {check corner} {max slow min fast} {
      set paths [find_timing_paths -to [get_pins $pins] -path_group $clock -path_delay $check -scenes $corner \
        -group_path_count 3 -endpoint_path_count 1]
      foreach path $paths {
        puts [format "mute %s: %-14s %-8s %-5s %8.1f ps  %s -> %s" $label $group $clock \
          [expr { $check == "max" ? "setup" : "hold" }] [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

proc read_parasitics { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# start layout: the registers that the ECO reads or feeds

set branches {car pk1 pk2}
foreach branch $branches {
  set outputs($branch) [find_all "u_$branch.drive_tdata\\\[*\\\]\$_DFF_P_" 28]
}
set slot_flops {}
foreach bit {32 31 30 29 28 27 26 25 24 23 22 21 20 19 18 17 2 1 0} {
  set slot($bit) [find_one "u_ingress.slot_data\[$bit\]\$_DFF_P_"]
}
set slot_valid [find_one "u_ingress.slot_valid\$_SDFF_PP0_"]
set slot_user [find_one "u_ingress.slot_user\$_DFF_P_"]
set reset_root [pin_net [find_one u_rst_dp.u_stage2] QN]
set register_file [find_all "u_ingress.dependence_shift\\\[*\\\]\$_SDFFE_PP?P_" 4]
set read_register [find_one "u_ingress.read_register_2\$_SDFF_PP0_"]
foreach bit {7 6 5 4 3 2 1 0} {
  set read_address($bit) [find_one "u_ingress.read_address_2\[$bit\]\$_DFF_P_"]
}
foreach bit {0 1 2} {
  set read_byte($bit) [find_one "u_ingress.read_byte_3\[$bit\]\$_SDFF_PP0_"]
}
foreach stage {2 3 4 5 6 7 8} {
  set valid($stage) [find_one "u_segment.valid_$stage\$_SDFF_PP0_"]
}
foreach stage {9 10 11 12 13 14 15 16 17} {
  set valid($stage) [find_one "u_segment.valid_late\[$stage\]\$_SDFF_PP0_"]
}

set output_pins {}
foreach branch $branches {
  foreach inst $outputs($branch) {
    lappend output_pins [$inst getName]/D
  }
}
set read_pins {}
foreach bit {0 1 2} {
  lappend read_pins [$read_byte($bit) getName]/D
}

read_parasitics 8_mute_before
foreach branch $branches {
  report_group before "u_$branch.drive" [lmap inst $outputs($branch) { string cat [$inst getName] /D }]
}
report_group before read_byte_3 $read_pins

# cells as they stand, to prove that none moves
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# MUTE register: write decode of index 77 at stage 1, beside the register file

set decode_at [centre $register_file]
proc slot_qn { bit } {
  return [pin_net $::slot($bit) QN]
}
set high_ones [add_cell mute_decode_ones_a NOR3x1_ASAP7_75t_R $decode_at \
  A [pin_net $slot_valid QN] B [pin_net $slot_user QN] C [slot_qn 23]]
set high_ones_net [output_net $high_ones Y mute_decode_ones_a_y]
set low_ones [add_cell mute_decode_ones_b NOR3x1_ASAP7_75t_R $decode_at \
  A [slot_qn 20] B [slot_qn 19] C [slot_qn 17]]
set low_ones_net [output_net $low_ones Y mute_decode_ones_b_y]
set zeros_a [add_cell mute_decode_zeros_a AND4x1_ASAP7_75t_R $decode_at \
  A [slot_qn 32] B [slot_qn 31] C [slot_qn 30] D [slot_qn 29]]
set zeros_a_net [output_net $zeros_a Y mute_decode_zeros_a_y]
set zeros_b [add_cell mute_decode_zeros_b AND4x1_ASAP7_75t_R $decode_at \
  A [slot_qn 28] B [slot_qn 27] C [slot_qn 26] D [slot_qn 25]]
set zeros_b_net [output_net $zeros_b Y mute_decode_zeros_b_y]
set zeros_c [add_cell mute_decode_zeros_c AND4x1_ASAP7_75t_R $decode_at \
  A [slot_qn 24] B [slot_qn 22] C [slot_qn 21] D [slot_qn 18]]
set zeros_c_net [output_net $zeros_c Y mute_decode_zeros_c_y]
set write [add_cell mute_write AND5x1_ASAP7_75t_R $decode_at \
  A $high_ones_net B $low_ones_net C $zeros_a_net D $zeros_b_net E $zeros_c_net]
set write_net [output_net $write Y mute_write_y]
set hold [add_cell mute_hold INVx1_ASAP7_75t_R $decode_at A $write_net]
set hold_net [output_net $hold Y mute_hold_y]

# MUTE register: three scan flops on the register file's clock leaf, with a
# synchronous reset from the nearest leaf of the reset tree
set register_clock [pin_net [lindex $register_file 0] CLK]
set register_scan_enable [pin_net [lindex $register_file 0] SE]
set reset_net [tree_net $reset_root $decode_at]
foreach bit {0 1 2} {
  set mute($bit) [add_cell "u_ingress.mute\[$bit\]\$_SDFFE_PP0P_" SDFHx1_ASAP7_75t_L $decode_at \
    CLK $register_clock SE $register_scan_enable]
  set mute_qn($bit) [output_net $mute($bit) QN "mute_qn_$bit"]
}
foreach bit {0 1 2} {
  set select [add_cell "mute_select_$bit" AO22x1_ASAP7_75t_R $decode_at \
    A1 $write_net A2 [slot_qn $bit] B1 $hold_net B2 $mute_qn($bit)]
  set select_net [output_net $select Y "mute_select_${bit}_y"]
  set next [add_cell "mute_next_$bit" NOR2x1_ASAP7_75t_R $decode_at A $reset_net B $select_net]
  set next_net [output_net $next Y "mute_next_${bit}_y"]
  connect $mute($bit) D $next_net
  set true [add_cell "mute_true_$bit" INVx1_ASAP7_75t_R $decode_at A $mute_qn($bit)]
  set mute_net($bit) [output_net $true Y "mute_${bit}_y"]
}

# MUTE read data: index 77, low byte, ORed into the stage 3 read byte, where
# every other register reads zero at this index

set read_at [centre [concat [list $read_register] [lmap bit {7 6 5 4 3 2 1 0} { set read_address($bit) }]]]
proc address_qn { bit } {
  return [pin_net $::read_address($bit) QN]
}
set read_ones_a [add_cell mute_read_ones_a NOR3x1_ASAP7_75t_R $read_at \
  A [pin_net $read_register QN] B [address_qn 7] C [address_qn 4]]
set read_ones_a_net [output_net $read_ones_a Y mute_read_ones_a_y]
set read_ones_b [add_cell mute_read_ones_b NOR2x1_ASAP7_75t_R $read_at A [address_qn 3] B [address_qn 1]]
set read_ones_b_net [output_net $read_ones_b Y mute_read_ones_b_y]
set read_zeros [add_cell mute_read_zeros AND4x1_ASAP7_75t_R $read_at \
  A [address_qn 6] B [address_qn 5] C [address_qn 2] D [address_qn 0]]
set read_zeros_net [output_net $read_zeros Y mute_read_zeros_y]
set read_select [add_cell mute_read_select AND3x1_ASAP7_75t_R $read_at \
  A $read_ones_a_net B $read_ones_b_net C $read_zeros_net]
set read_select_net [output_net $read_select Y mute_read_select_y]
foreach bit {0 1 2} {
  set byte_net [pin_net $read_byte($bit) D]
  set merge [add_cell "mute_read_byte_$bit" AO21x1_ASAP7_75t_R [location $read_byte($bit)] \
    A1 $read_select_net A2 $mute_net($bit) B $byte_net]
  connect $read_byte($bit) D [output_net $merge Y "mute_read_byte_${bit}_y"]
}

# mute pipeline, stages 2 to 17, each stage beside the valid flop of its
# stage and on the same clock leaf

array set branch_bit {car 0 pk1 1 pk2 2}
foreach branch $branches {
  set previous($branch) $mute_net($branch_bit($branch))
}
foreach stage {2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} {
  set at [location $valid($stage)]
  set clock [pin_net $valid($stage) CLK]
  set scan_enable [pin_net $valid($stage) SE]
  foreach branch $branches {
    set flop [add_cell "u_segment.mute_late_$branch\[$stage\]\$_DFF_P_" SDFHx1_ASAP7_75t_L $at \
      CLK $clock SE $scan_enable D $previous($branch)]
    set stage_flop($branch,$stage) $flop
    set stage_qn($branch,$stage) [output_net $flop QN "mute_late_${branch}_qn_$stage"]
    if { $stage < 17 } {
      set true [add_cell "mute_late_${branch}_$stage" INVx1_ASAP7_75t_R $at A $stage_qn($branch,$stage)]
      set previous($branch) [output_net $true Y "mute_late_${branch}_${stage}_y"]
    }
  }
}

# gating at the output registers: each D pin gets an AND with the stage 17
# inverted mute, through one buffer for the branch's 28 registers

foreach branch $branches {
  set buffer [add_cell "mute_drive_$branch" BUFx4_ASAP7_75t_R [centre $outputs($branch)] \
    A $stage_qn($branch,17)]
  set enable [output_net $buffer Y "mute_drive_${branch}_y"]
  foreach flop $outputs($branch) {
    set data_net [pin_net $flop D]
    regexp {\[([0-9]+)\]} [plain [$flop getName]] -> bit
    set gate [add_cell "mute_gate_${branch}_$bit" AND2x2_ASAP7_75t_R [location $flop] A $data_net B $enable]
    connect $flop D [output_net $gate Y "mute_gate_${branch}_${bit}_y"]
  }
}

# scan: each group of new flops joins the chain just ahead of the flop that
# it sits beside, so that the link into that flop, hold buffers included, now
# feeds the group, and the group's last flop feeds that flop on the same leaf

proc stitch_before { inst flops } {
  set previous_net [pin_net $inst SI]
  foreach flop $flops {
    connect $flop SI $previous_net
    set previous_net [pin_net $flop QN]
  }
  connect $inst SI $previous_net
  puts "mute: scan [llength $flops] new flops ahead of [plain [$inst getName]]"
}

stitch_before [lindex $register_file 0] [list $mute(0) $mute(1) $mute(2)]
foreach stage {2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} {
  stitch_before $valid($stage) [lmap branch $branches { set stage_flop($branch,$stage) }]
}

# Repair of the new cells and nets alone: every start cell and net is held,
# so that sizing and buffering act only on the paths that the ECO touched.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst $added_insts { $inst getName }]]
unset_dont_touch [get_nets [lmap net $added_nets { $net getName }]]
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -hold -hold_margin -0.1
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] && [lsearch -exact $added_insts $inst] < 0 } {
    lappend added_insts $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "mute: repair added [expr { [llength [$block getInsts]] - $cells_before }] cells"

# legal sites near the targets, start cells locked

foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 0 1] != [list [$inst getLocation] [$inst getOrient]] } {
    puts "mute: start cell $name moved: [dict get $start_cells $name] to [$inst getLocation] [$inst getOrient]"
    incr moved
  }
}
if { $moved > 0 } {
  error "mute: $moved start cells moved"
}
global_connect

# route the touched nets again

set rerouted 0
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "mute: [llength $added_insts] cells added, [llength $added_nets] nets added, $rerouted nets to route"
set listing [open $report_dir/touched_nets.txt w]
puts $listing [join [lsort [lmap name [dict keys $touched_nets] { plain $name }]] "\n"]
close $listing
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

set route_args [list -output_drc $report_dir/drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/8_mute.odb
write_def $::env(RESULTS_DIR)/8_mute.def
write_verilog $::env(RESULTS_DIR)/8_mute.v -remove_cells [find_physical_only_masters]

# timing after the ECO, on fresh extraction

read_parasitics 8_mute
foreach branch $branches {
  report_group after "u_$branch.drive" [lmap inst $outputs($branch) { string cat [$inst getName] /D }]
}
report_group after read_byte_3 $read_pins
set scan_pins [lmap stage {2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} { string cat [$valid($stage) getName] /SI }]
lappend scan_pins [[lindex $register_file 0] getName]/SI
report_group after scan_links $scan_pins
report_group after mute [lmap inst $added_insts { if { [string match *\$_* [$inst getName]] } { string cat [$inst getName] /D } else { continue } }]
set ::timing_stage mute_after
source [file join $::env(MUTE_FLOW_DIR) timing_report.tcl]
