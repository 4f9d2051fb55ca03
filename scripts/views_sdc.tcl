cd [file dirname [file dirname [file normalize [info script]]]]
source scripts/views_common.tcl

set mode $::env(VIEWS_MODE)
set folder [expr { [info exists ::env(VIEWS_CONSTRAINTS)] ? $::env(VIEWS_CONSTRAINTS) : "constraints" }]
set source_sdc $folder/$mode.sdc
set output $::env(VIEWS_SDC_OUT)

# both corners, so that a reference pin is the register nearest the mean
# arrival at each of them
define_corners SS FF
foreach corner {SS FF} {
  foreach library [views_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
views_read_layout $::env(VIEWS_DEF)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# the port budgets count from the built tree, as in sign-off
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode

# names of timer objects, written as queries
proc object_query { objects } {
  set names {}
  set kind ""
  foreach object $objects {
    if { ![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type] } {
      return ""
    }
    switch -- $type {
      Pin { set query get_pins; set name [get_full_name $object] }
      Instance { set query get_cells; set name [get_full_name $object] }
      Port { set query get_ports; set name [get_full_name $object] }
      Net { set query get_nets; set name [get_full_name $object] }
      Clock { set query get_clocks; set name [get_name $object] }
      LibertyCell { set query get_lib_cells; set name [[$object liberty_library] name]/[get_name $object] }
      default { error "no query for a $type" }
    }
    if { $kind ne "" && $kind ne $query } {
      error "mixed objects in one value"
    }
    set kind $query
    lappend names $name
  }
  set names [lsort -unique $names]
  foreach name $names {
    if { [regexp {[\s{}\\]} $name] } {
      error "name that a brace can't hold: $name"
    }
  }
  return "\[$kind {[join $names " "]}\]"
}

# a value as SDC text: objects become queries, other words stay
proc literal_words { value } {
  set query [object_query $value]
  if { $query ne "" } {
    return [list $query]
  }
  set words {}
  foreach word $value {
    set query [object_query [list $word]]
    if { $query ne "" } {
      lappend words $query
    } elseif { [string is double -strict $word] || [regexp {^[-\w.]+$} $word] } {
      lappend words $word
    } else {
      lappend words [list $word]
    }
  }
  return $words
}

# replace {*}$name and $name by the values that the session holds
proc substitute { text } {
  set result ""
  while { [regexp -indices {(\{\*\})?\$(\w+)} $text match expand name] } {
    lassign $match first last
    set variable [string range $text {*}$name]
    if { ![info exists ::$variable] } {
      error "unknown variable $variable in: $text"
    }
    set words [literal_words [set ::$variable]]
    if { [lindex $expand 0] < 0 && [llength $words] != 1 } {
      error "\$$variable holds several words: $text"
    }
    append result [string range $text 0 [expr { $first - 1 }]] [join $words " "]
    set text [string range $text [expr { $last + 1 }] end]
  }
  return "$result$text"
}

# Commands of a constraint file in order, returned as text. Sources are
# inlined, the sign-off helper is run but not copied, variables and
# conditions are evaluated in the session, and every written command is run
# as written. A comment stays only where its paragraph writes a command, so
# the notes on a lookup go with the lookup. The timer parses each caller's
# command as a list to name the SDC line, so the calls below pass their
# arguments in plain variables.
proc flatten { lines } {
  set result ""
  set comments ""
  set written ""
  set pending ""
  lappend lines ""
  foreach line $lines {
    set trimmed [string trim $line]
    if { $pending eq "" && $trimmed eq "" } {
      if { [string trim $written] ne "" } {
        append result $comments $written "\n"
      }
      set comments ""
      set written ""
      continue
    }
    if { $pending eq "" && [string match "#*" $trimmed] } {
      append comments $line "\n"
      continue
    }
    append pending $line "\n"
    if { ![info complete $pending] } {
      continue
    }
    set command [string trimright $pending "\n"]
    set pending ""
    regexp {^\s*(\S+)} $command -> name
    switch -- $name {
      source {
        set path [lindex $command 1]
        if { [string match constraints/* $path] } {
          set file [open $path r]
          set text [read $file]
          close $file
          set included [split [string trimright $text "\n"] "\n"]
          set text [flatten $included]
          if { $text ne "" } {
            append written "\n" $text "\n"
          }
        } else {
          uplevel #0 $command
        }
      }
      set {
        uplevel #0 $command
      }
      if {
        if { [llength $command] != 3 } {
          error "only a plain if is read: $command"
        }
        if { [uplevel #0 [list expr [lindex $command 1]]] } {
          set body {}
          foreach line [split [string trim [lindex $command 2] "\n"] "\n"] {
            lappend body [regsub {^    } $line ""]
          }
          append written [flatten $body]
        }
      }
      default {
        set text [substitute $command]
        if { [catch { uplevel #0 $text } message] } {
          error "$message\n  in: $text"
        }
        append written $text "\n"
        if { $name eq "set_case_analysis" } {
          views_release_held_gates
        }
      }
    }
  }
  if { $pending ne "" } {
    error "unfinished command: $pending"
  }
  return $result
}

set file [open $source_sdc r]
set text [read $file]
close $file
set lines [split [string trimright $text "\n"] "\n"]
if { [catch { flatten $lines } body] } {
  puts $::errorInfo
  exit 1
}

# one blank line between groups, also where files were joined
set body [string trim [regsub -all {\n(\s*\n)+} $body "\n\n"]]

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "# generated by make views (scripts/views_sdc.tcl) from $source_sdc"
puts $channel ""
puts $channel $body
puts $channel ""
puts $channel "# clocks are timed through the built tree"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "wrote $output"
