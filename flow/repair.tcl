set block [ord::get_db_block]
set flow_dir [file dirname [info script]]

proc is_clock_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc register_clock_load { iterm } {
  set inst [$iterm getInst]
  return [expr { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] == "CLK" }]
}

# the nets below a root net, through the builder's buffers
proc tree_nets { root } {
  set nets [list $root]
  set index 0
  while { $index < [llength $nets] } {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_clock_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Each macro clock pin gets a buffer of its own beside it, fed from the net
# above the nearest leaf buffer of its tree: a macro clock pin loads 25 fF, too
# much to share a leaf buffer with its registers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_nets {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_nets [list $inst_name $net_name] $pin_name
}
set count 0
dict for {key pins} $macro_nets {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  set root [$block findNet $net_name]
  set feed $root
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set best_distance inf
  foreach net [tree_nets $root] {
    set leaf 0
    foreach load [$net getITerms] {
      if { [register_clock_load $load] } {
        set leaf 1
        break
      }
    }
    if { !$leaf } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [is_clock_buffer [$driver getInst]] } {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set feed [[[$driver getInst] findITerm A] getNet]
          set master [[$driver getInst] getMaster]
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$count"]
  set pin_net [odb::dbNet_create $block "clknet_macro_$count"]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $pin_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $pin_net
  }
  set box [$inst getBBox]
  set x [expr { min(max($pin_x, [$box xMin] - 2 * $dbu), [$box xMax] + $dbu) }]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $inst_name/[join $pins ,] on [$pin_net getName] from [$feed getName]"
  incr count
}
global_connect

# the rule on every clock net above the leaves
set trunk 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set leaf 0
  foreach load [$net getITerms] {
    if { [register_clock_load $load] } {
      set leaf 1
      break
    }
  }
  if { !$leaf } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "clock tree: trunk rule on $trunk nets"

# trial tree report on propagated clocks, then repair
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join $flow_dir clock_report.tcl]

repair_timing_helper
detailed_placement
set ::timing_stage cts
source [file join $flow_dir timing_report.tcl]
