set block [ord::get_db_block]
set budget {root 70 trunk 170 leaf 110 total 350 skew 80}

proc arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(A|CLK)$} [[$iterm getMTerm] getName]] } {
      return $iterm
    }
  }
  return NULL
}

# walk up from a sink to its root gate; the leaf starts at the last buffer or at an inferred gate
proc clock_stages { sink } {
  set leaf_start NULL
  set iterm $sink
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return {}
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if { [string match ICG* $master] && [regexp {^u_occ_(dp|obs)[./]} $name] } {
      if { $leaf_start == "NULL" } {
        set leaf_start $driver
      }
      return [list $driver $leaf_start]
    }
    set iterm [input_of $inst]
    if { $iterm == "NULL" } {
      return {}
    }
    if { $leaf_start == "NULL" || [string match ICG* $master] } {
      set leaf_start $iterm
    }
  }
}

# the first cells that a clock port reaches past any buffers: the controllers' muxes and flops
proc port_entries { port } {
  set entries {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set ::clock_port_nets $net $port
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend entries $iterm
      }
    }
  }
  return $entries
}

# Each view disables the other clocks' mux inputs, and the select inputs of the
# muxes, whose data arrival would otherwise count as the clock's.
set ::clock_port_nets {}
set entries {}
foreach port {clk_dp clk_obs scan_clk} {
  dict set entries $port [port_entries $port]
}
set selects {}
foreach iterm [concat {*}[dict values $entries]] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isSequential] } {
    continue
  }
  foreach input [$inst getITerms] {
    if { [$input isInputSignal] && [$input getNet] != "NULL" && ![dict exists $::clock_port_nets [$input getNet]] } {
      lappend selects [sta::db_to_sta_pin $input]
    }
  }
}

# The mux and root gate share of a root gate's arrival: buffers that the tree
# builder put between the port and the gate count as trunk.
proc root_share { gate_output } {
  global root_shares
  if { [info exists root_shares($gate_output)] } {
    return $root_shares($gate_output)
  }
  set share [arrival $gate_output]
  set load [input_of [$gate_output getInst]]
  while { $load != "NULL" && [$load getNet] != "NULL" } {
    set driver NULL
    foreach candidate [[$load getNet] getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set input [$inst findITerm A]
      set share [expr { $share - ([arrival $load] - [arrival $input]) }]
    } else {
      set input NULL
      foreach candidate [$inst getITerms] {
        set net [$candidate getNet]
        if { [$candidate isInputSignal] && $net != "NULL" && [dict exists $::clock_port_nets $net] \
            && [dict get $::clock_port_nets $net] == $::view_port } {
          set input $candidate
        }
      }
    }
    set load $input
  }
  set root_shares($gate_output) $share
  return $share
}

# register and macro clock pins; the controllers' own flops sit ahead of the mux
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^u_occ_(dp|obs)[./]} $name] || [string match ICG* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ([$master isSequential] && $pin == "CLK") || ([$master getType] == "BLOCK" && [regexp {^(clk|rclk|wclk)$} $pin]) } {
      lappend sinks $iterm
    }
  }
}

set report [open $::env(REPORTS_DIR)/clock_insertion_$::timing_stage.rpt w]
puts $report [format "%-9s %6s %6s %8s %8s %8s %8s %8s %8s %8s  %s" \
  domain sinks macros min_ps mean_ps max_ps skew_ps root_ps trunk_ps leaf_ps verdict]
foreach {domain blocked} {clk_dp scan_clk clk_obs scan_clk scan_clk {clk_dp clk_obs}} {
  set ::view_port $domain
  set disabled $selects
  foreach port $blocked {
    foreach iterm [dict get $entries $port] {
      lappend disabled [sta::db_to_sta_pin $iterm]
    }
  }
  foreach pin $disabled {
    set_disable_timing $pin
  }

  set count 0
  set macros 0
  set total 0.0
  set low inf
  set high -inf
  set worst {root 0 trunk 0 leaf 0}
  set latest ""
  set earliest ""
  foreach sink $sinks {
    set clocks [get_property [sta::db_to_sta_pin $sink] clocks]
    if { [lsearch -exact [lmap clock $clocks { get_name $clock }] $domain] < 0 } {
      continue
    }
    set insertion [arrival $sink]
    lassign [clock_stages $sink] root leaf_start
    if { $root == "NULL" || $root == "" } {
      continue
    }
    incr count
    if { [[[$sink getInst] getMaster] getType] == "BLOCK" } {
      incr macros
    }
    set total [expr { $total + $insertion }]
    set root_delay [root_share $root]
    set leaf_delay [expr { $insertion - [arrival $leaf_start] }]
    set trunk_delay [expr { $insertion - $root_delay - $leaf_delay }]
    set sink_name "[string map {\\ {}} [[$sink getInst] getName]]/[[$sink getMTerm] getName]"
    if { $insertion < $low } {
      set low $insertion
      set earliest $sink_name
    }
    if { $insertion > $high } {
      set high $insertion
      set latest [format "%s (root %.1f, trunk %.1f, leaf %.1f)" $sink_name $root_delay $trunk_delay $leaf_delay]
    }
    foreach {part value} [list root $root_delay trunk $trunk_delay leaf $leaf_delay] {
      dict set worst $part [expr { max([dict get $worst $part], $value) }]
    }
  }
  foreach pin $disabled {
    unset_disable_timing $pin
  }
  array unset ::root_shares
  if { $count == 0 } {
    puts $report "$domain: no sinks"
    continue
  }

  set skew [expr { $high - $low }]
  set misses {}
  foreach {part value} [list root [dict get $worst root] trunk [dict get $worst trunk] \
      leaf [dict get $worst leaf] total $high skew $skew] {
    if { $value > [dict get $budget $part] } {
      lappend misses $part
    }
  }
  set verdict [expr { [llength $misses] ? "over: [join $misses {, }]" : "within budget" }]
  set line [format "%-9s %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $domain $count $macros \
    $low [expr { $total / $count }] $high $skew [dict get $worst root] [dict get $worst trunk] \
    [dict get $worst leaf] $verdict]
  puts $report $line
  puts $report "  latest $latest"
  puts $report "  earliest $earliest"
  puts "clock insertion: $line"
}
puts $report "budget: mux and root gate 70 ps, trunk 170 ps, leaf 110 ps, total 350 ps, skew 80 ps (slow corner, worst sink of each part)"
close $report
