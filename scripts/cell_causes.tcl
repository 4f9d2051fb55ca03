# cells of a layout database by the cause that added them, with hold buffers
# split by what they end at

read_db $::env(CELLS_DB)
set block [ord::get_db_block]

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# The endpoints that a hold buffer chain delays: scan inputs, register data,
# macro inputs, ports or other cells.
proc hold_sinks { inst depth } {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set cell [$load getInst]
      set master [$cell getMaster]
      set pin [[$load getMTerm] getName]
      if { [string match hold* [plain_name $cell]] && $depth < 64 } {
        lappend sinks {*}[hold_sinks $cell [expr { $depth + 1 }]]
      } elseif { [$master getType] == "BLOCK" } {
        lappend sinks macro
      } elseif { [string match SDF* [$master getName]] && $pin eq "SI" } {
        lappend sinks scan
      } elseif { [$master isSequential] } {
        lappend sinks register
      } else {
        lappend sinks other
      }
    }
    if { [llength [$net getBTerms]] } {
      lappend sinks port
    }
  }
  return $sinks
}

set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if { [$master getType] == "BLOCK" } {
    set cause macro
  } elseif { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    set cause fill
  } elseif { [string match TAPCELL* [$master getName]] } {
    set cause tap
  } elseif { [string match clkbuf* $name] || [string match clkload* $name] } {
    set cause "clock tree"
  } elseif { [string match scan_lockup* $name] } {
    set cause "scan lockup"
  } elseif { [string match input* $name] || [string match output* $name] } {
    set cause "port buffer"
  } elseif { [string match hold* $name] } {
    set sinks [lsort -unique [hold_sinks $inst 0]]
    set cause "hold ([join $sinks ,])"
  } elseif { [regexp {^(rebuffer|split|wire|gain|max_cap|max_length)} $name] } {
    set cause "setup and electrical repair"
  } elseif { [string match TIE* [$master getName]] } {
    set cause tie
  } else {
    set cause synthesized
  }
  dict incr counts $cause
}

set total 0
foreach cause [lsort [dict keys $counts]] {
  set count [dict get $counts $cause]
  puts [format "cells %-32s %7d" $cause $count]
  if { $cause ne "fill" } {
    incr total $count
  }
}
puts [format "cells %-32s %7d" "all but fill" $total]
