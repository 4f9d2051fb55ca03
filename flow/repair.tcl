set block [ord::get_db_block]
set flow_dir [file dirname [info script]]

proc is_clock_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc register_clock_load { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] == "CLK" }]
}

# Stages below a root net, through the builder's buffers and the leaf clock
# gates. A net reached through buffers alone is open, and only an open net
# can feed a macro, which must not take a gated clock.
proc tree_stages { root } {
  set depth [dict create $root 0]
  set open [dict create $root 1]
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set gate [string match ICG* [[$inst getMaster] getName]]
      if { ![$iterm isInputSignal] || !([is_clock_buffer $inst] || ($gate && [[$iterm getMTerm] getName] == "CLK")) } {
        continue
      }
      foreach output [$inst getITerms] {
        set below [$output getNet]
        if { [$output isOutputSignal] && $below != "NULL" && ![dict exists $depth $below] } {
          dict set depth $below [expr { [dict get $depth $net] + 1 }]
          dict set open $below [expr { [dict get $open $net] && !$gate }]
          lappend queue $below
        }
      }
    }
  }
  return [list $depth $open]
}

# Each macro clock pin gets a buffer of its own beside it, since a macro clock
# pin loads 25 fF, too much to share a leaf buffer with its registers. The
# buffer is fed from an open net of its own tree whose depth, with the new
# buffer, matches the median depth of the tree's registers, and that lies
# near the pin. Behind leaf gates the open nets end above the leaves, so the
# depth and not the nearest leaf decides. MACRO_CLOCK_EARLY hangs the macros
# that many stages higher, where their own latency sets a domain's insertion.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stage_um 50.0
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
  lassign [tree_stages $root] depth open

  # median register depth
  set register_depths {}
  dict for {net stages} $depth {
    foreach load [$net getITerms] {
      if { [register_clock_load $load] } {
        lappend register_depths $stages
      }
    }
  }
  set register_depths [lsort -integer $register_depths]
  set target [lindex $register_depths [expr { [llength $register_depths] / 2 }]]
  if { $target == "" } {
    set target 1
  }
  if { [info exists ::env(MACRO_CLOCK_EARLY)] } {
    set target [expr { max(1, $target - $::env(MACRO_CLOCK_EARLY)) }]
  }

  set feed $root
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set best_cost inf
  dict for {net stages} $depth {
    if { ![dict get $open $net] } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
      set cost [expr { abs($stages + 1 - $target) * $stage_um + $distance }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set feed $net
        if { [is_clock_buffer [$driver getInst]] } {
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
  puts "clock tree: $inst_name/[join $pins ,] on [$pin_net getName] from [$feed getName], [expr { [dict get $depth $feed] + 1 }] stages for a median of $target"
  incr count
}
global_connect

if { [info exists ::env(SCAN_CLOCK_CHAIN)] && $::env(SCAN_CLOCK_CHAIN) } {
  source [file join $flow_dir scan_clock.tcl]
}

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
set ::timing_stage cts
source [file join $flow_dir clock_report.tcl]

repair_timing_helper

detailed_placement
source [file join $flow_dir timing_report.tcl]
