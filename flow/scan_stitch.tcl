set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAIN_COUNT)
set strip [expr { round(8.1 * $dbu) }]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# walk up the clock net through buffers and leaf gates to a controller's root gate or a port
proc clock_root { net } {
  global clock_root_cache
  if { [info exists clock_root_cache($net)] } {
    return $clock_root_cache($net)
  }
  set root NULL
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      set root [[lindex [$net getBTerms] 0] getName]
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [plain_name $inst]
    if { [string match ICG* $master] && [regexp {^u_occ_(dp|obs)[./]} $name] } {
      set root $name
    } elseif { [regexp {^(ICG|BUF|INV|CKINV|HB)} $master] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [regexp {^(A|CLK)$} [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
          set root [clock_root [$iterm getNet]]
        }
      }
    } else {
      set root $name
    }
  }
  set clock_root_cache($net) $root
  return $root
}

proc clock_source { root } {
  if { [regexp {^u_occ_(dp|obs)[./]} $root -> domain] } {
    return clk_$domain
  }
  return $root
}

# First stage of a synchronizer: named so in the RTL, or its data comes
# straight from a register of the other fast clock. The RTL's synchronizers
# clear their stages synchronously, so a gate stands before D and only the
# name finds them.
proc first_stage { inst } {
  if { [regexp {\.stage1_q} [plain_name $inst]] } {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  set driver [driver_of $net]
  if { $driver == "NULL" || ![[[$driver getInst] getMaster] isSequential] } {
    return 0
  }
  set own [clock_source [clock_root [[$inst findITerm CLK] getNet]]]
  set source_clock [[$driver getInst] findITerm CLK]
  if { $source_clock == "NULL" || [$source_clock getNet] == "NULL" } {
    return 0
  }
  return [expr { [clock_source [clock_root [$source_clock getNet]]] != $own }]
}

proc output_net { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# first global placement, only for the flops' locations
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { ![[lindex $flops 0] isPlaced] } {
  global_placement -density $::env(PLACE_DENSITY) -overflow 0.3
}

# Order: root gate, then serpentine strips. The flops behind one leaf clock
# gate follow each other, placed in the strips by the gate's centre, since a
# link between two leaf trees meets their skew and takes hold buffers.
set members [dict create]
foreach inst $flops {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  set gate ""
  if { $driver != "NULL" } {
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] && ![regexp {^u_occ_(dp|obs)[./]} [plain_name $cell]] } {
      set gate [plain_name $cell]
    }
  }
  dict set leaf_gate $inst $gate
  if { $gate ne "" } {
    dict lappend members $gate $inst
  }
}
set centre [dict create]
dict for {gate group} $members {
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set centre $gate [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
}
set ::scan_strip $strip
proc strip_key { x y } {
  set row [expr { $y / $::scan_strip }]
  return [list $row [expr { $row % 2 ? -$x : $x }]]
}
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set gate [dict get $leaf_gate $inst]
  if { $gate eq "" } {
    lassign [strip_key $x $y] row along
    set inner {0 0}
  } else {
    lassign [strip_key {*}[dict get $centre $gate]] row along
    set inner [strip_key $x $y]
  }
  lappend keyed [list $root $row $along $gate {*}$inner $inst]
}
set ordered {}
set keyed [lsort -integer -index 5 $keyed]
set keyed [lsort -integer -index 4 $keyed]
set keyed [lsort -index 3 $keyed]
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
foreach item [lsort -index 0 $keyed] {
  lappend ordered [lindex $item 6]
}

# chains of equal length, one flop apart at most
set total [llength $ordered]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out length lockups output_inversion, then position cell master root_gate inversion"
set start 0
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  set cells [lrange $ordered $start [expr { $start + $length - 1 }]]
  incr start $length

  # no chain may end on a synchronizer's first stage
  set last [expr { $length - 1 }]
  for { set position [expr { $last - 1 }] } { [first_stage [lindex $cells $last]] && $position >= 0 } { incr position -1 } {
    set swap [lindex $cells $position]
    lset cells $position [lindex $cells $last]
    lset cells $last $swap
  }

  # nor launch into a lockup latch, which stands where the root gate changes
  for { set position 0 } { $position < $last } { incr position } {
    set here [lindex $cells $position]
    set root [clock_root [[$here findITerm CLK] getNet]]
    if { $root == [clock_root [[[lindex $cells [expr { $position + 1 }]] findITerm CLK] getNet]] || ![first_stage $here] } {
      continue
    }
    for { set earlier [expr { $position - 1 }] } { $earlier >= 0 } { incr earlier -1 } {
      set other [lindex $cells $earlier]
      if { [clock_root [[$other findITerm CLK] getNet]] == $root && ![first_stage $other] } {
        lset cells $earlier $here
        lset cells $position $other
        break
      }
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [output_net $scan_in "scan_in\[$chain\]"]
  set previous_root ""
  set previous_inst NULL
  set lines {}
  set chain_lockups 0
  set position 0
  foreach inst $cells {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    # a lockup latch on the launching flop's clock where the root gate changes
    if { $previous_inst != "NULL" && $root != $previous_root } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q] connect $previous
      incr chain_lockups
    }
    set input [$inst findITerm SI]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $previous
    lappend lines "$position [plain_name $inst] [[$inst getMaster] getName] $root [expr { $position % 2 }]"
    set previous [output_net [$inst findITerm QN] "[plain_name $inst]_scan_q"]
    set previous_root $root
    set previous_inst $inst
    incr position
  }

  # the tie on scan_out gives way to the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if { $old != "NULL" } {
    $scan_out disconnect
    if { [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
      set tie [[lindex [$old getITerms] 0] getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length $chain_lockups [expr { $length % 2 }]"
  foreach line $lines {
    puts $report $line
  }
  incr lockups $chain_lockups
}
close $report
global_connect
puts "scan stitch: $total flops in $chain_count chains of [expr { $total / $chain_count }] to [expr { ($total + $chain_count - 1) / $chain_count }], $lockups lockup latches"
