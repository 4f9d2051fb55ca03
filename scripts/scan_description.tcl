proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc fault { message } {
  puts "error: $message"
  exit 1
}

set platform [setting CHECK_PLATFORM $::env(FLOW_HOME)/platforms/asap7]
set def [setting CHECK_DEF ""]
set protocol_log [setting SCAN_PROTOCOL_LOG ""]
set output [setting SCAN_DESCRIPTION ""]
set scan_clock scan_clk
set scan_period_ns 10

# tester rules of the clocking section
set scan_en_low_cycles 8
set shift_gap_ns 4

# controller sequence, measured on the RTL
if { ![file exists $protocol_log] } {
  fault "no protocol run at '$protocol_log'"
}
set channel [open $protocol_log r]
set text [read $channel]
close $channel
if { ![regexp -line {^1 passed, 0 failed$} $text] } {
  fault "the protocol run in $protocol_log did not pass"
}
set captures {}
foreach {line clock fields} [regexp -all -line -inline {^PROTOCOL capture (\S+) (.*)$} $text] {
  dict set captures $clock $fields
}
if { [dict size $captures] == 0 } {
  fault "no capture figures in $protocol_log"
}

# the protocol run must have had the grade's periods
source [file join [file dirname [file normalize [info script]]] periods.tcl]
set periods_file [setting CHECK_PERIODS ""]
if { $periods_file eq "" || [catch { grade_periods $periods_file } expected] } {
  fault "no periods file at '$periods_file'"
}
set protocol_periods {}
dict for {clock fields} $captures {
  if { [llength $fields] % 2 || ![dict exists $fields period_ns] || ![string is double -strict [dict get $fields period_ns]] } {
    fault "the capture of $clock in $protocol_log gives no period"
  }
  dict set protocol_periods $clock [expr { 1000.0 * [dict get $fields period_ns] }]
}
set differences [period_differences $expected $protocol_periods]
if { [llength $differences] } {
  fault "the protocol run in $protocol_log disagrees with $periods_file: [join $differences {, }]"
}
puts "period: [period_text $expected] from $periods_file"

# the final layout
if { ![file exists $def] } {
  fault "no layout at '$def'"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fake*.lef] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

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

proc input_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fault "[plain_name $inst] has no net on $pin"
  }
  return [$iterm getNet]
}

# Walk up a clock net to the ports. Returns the ports reached and the clock
# gates passed, nearest the port first. A register output ends the walk, which
# stops at the controllers' select registers.
proc clock_source { net } {
  global clock_cache
  if { [info exists clock_cache($net)] } {
    return $clock_cache($net)
  }
  set ports {}
  set gates {}
  set driver [driver_of $net]
  if { $driver eq "NULL" } {
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      lassign [clock_source [input_net $inst CLK]] ports gates
      lappend gates [plain_name $inst]
    } elseif { ![regexp {^(DFF|SDF|DHL|DLL)} $master] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lassign [clock_source [$iterm getNet]] found passed
          lappend ports {*}$found
          if { [llength $found] && [llength $gates] == 0 } {
            set gates $passed
          }
        }
      }
    }
  }
  set clock_cache($net) [list [lsort -unique $ports] $gates]
  return $clock_cache($net)
}

# domain, root gate and leaf gate of a register clock pin
proc clock_of { inst } {
  global scan_clock
  lassign [clock_source [input_net $inst CLK]] ports gates
  set domain [lsearch -all -inline -not -exact $ports $scan_clock]
  if { [llength $domain] != 1 } {
    fault "[plain_name $inst]: clock from ports {$ports}"
  }
  set root [expr { [llength $gates] ? [lindex $gates 0] : "-" }]
  set leaf [expr { [llength $gates] > 1 ? [lindex $gates end] : "-" }]
  return [list [lindex $domain 0] $root $leaf]
}

set chain_count 0
while { [$block findBTerm "scan_out\[$chain_count\]"] ne "NULL" } {
  incr chain_count
}
if { $chain_count == 0 } {
  fault "no scan_out ports"
}

# Trace each chain back from scan_out through the SI pins. Buffers and
# inverters that the repair put on the chain are passed and counted.
set lines {}
set chained {}
set total_flops 0
set total_lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_out eq "NULL" || [$scan_out getNet] eq "NULL" } {
    fault "no net on scan_out\[$chain\]"
  }
  set net [$scan_out getNet]
  set elements {}
  set scan_in ""
  while { $scan_in eq "" } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      set bterms [lmap bterm [$net getBTerms] { $bterm getName }]
      set scan_in [lsearch -inline -regexp $bterms {^scan_in\[}]
      if { $scan_in eq "" } {
        fault "chain $chain starts at no scan_in port ({$bterms})"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [plain_name $inst]
    if { [dict exists $chained $name] } {
      fault "chain $chain passes $name twice"
    }
    dict set chained $name $chain
    if { [string match SDFH* $master] } {
      lappend elements [list flop $name $master $inst]
      set net [input_net $inst SI]
    } elseif { [string match DLL* $master] } {
      lappend elements [list lockup $name $master $inst]
      set net [input_net $inst D]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lappend elements [list buffer $name $master $inst]
      set net [input_net $inst A]
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      lappend elements [list inverter $name $master $inst]
      set net [input_net $inst A]
    } else {
      fault "chain $chain passes $name ($master)"
    }
  }

  # from scan_in forward, with the inversion seen at each data input
  set inversion 0
  set position 0
  set lockups 0
  set segments {}
  set body {}
  foreach element [lreverse $elements] {
    lassign $element kind name master inst
    switch -- $kind {
      flop {
        lassign [clock_of $inst] domain root leaf
        if { [llength $segments] == 0 || [lindex $segments end 3] ne $root } {
          if { [llength $segments] && [lindex $body end 0] ne "lockup" } {
            fault "chain $chain changes from [lindex $segments end 3] to $root at $name without a lockup latch"
          }
          lappend segments [list $position $position $domain $root]
        }
        lset segments end 1 $position
        lappend body [list flop $position $name $master $leaf $inversion]
        set inversion [expr { 1 - $inversion }]
        incr position
      }
      lockup {
        lassign [clock_of $inst] domain root leaf
        if { [llength $segments] == 0 || [lindex $segments end 3] ne $root } {
          fault "lockup latch $name on $root, not on the clock of the flop before it"
        }
        lappend body [list lockup $position $name $master $inversion]
        incr lockups
      }
      inverter {
        set inversion [expr { 1 - $inversion }]
      }
    }
  }
  if { $position == 0 } {
    fault "chain $chain holds no scan flop"
  }

  lappend lines "" "chain $chain $scan_in scan_out\[$chain\] $position $lockups $inversion"
  set segment_index 0
  foreach item $body {
    if { [lindex $item 0] eq "flop" && [lindex $item 1] == [lindex $segments $segment_index 0] } {
      lassign [lindex $segments $segment_index] first last domain root
      lappend lines "segment $segment_index $first $last $domain $root"
      incr segment_index
    }
    lappend lines [join $item " "]
  }
  incr total_flops $position
  incr total_lockups $lockups
}

# every scan flop on a chain, and the registers left off them
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if { [dict exists $chained $name] } {
    continue
  }
  if { [string match SDFH* $master] } {
    fault "scan flop $name is on no chain"
  }
  if { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
    lassign [clock_of $inst] domain root leaf
    lappend unscanned "unscanned $name $master $domain"
  }
}

set protocol {}
lappend protocol "shift test_mode 1 scan_en 1 clock $scan_clock period_ns $scan_period_ns first_edge_after_scan_en_rise_ns $shift_gap_ns"
dict for {clock fields} $captures {
  lappend protocol "capture $clock test_mode 1 scan_en 0 $fields scan_en_low_cycles $scan_en_low_cycles"
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "scan_description 1"
puts $channel "design [$block getName]"
puts $channel "chains $chain_count"
puts $channel "flops $total_flops"
puts $channel "lockups $total_lockups"
puts $channel "unscanned [llength $unscanned]"
puts $channel ""
puts $channel [join $protocol "\n"]
puts $channel [join $lines "\n"]
puts $channel ""
puts $channel [join $unscanned "\n"]
close $channel
puts "scan description: $chain_count chains, $total_flops flops, $total_lockups lockup latches, [llength $unscanned] registers off the chains, in $output"
