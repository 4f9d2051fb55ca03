# usage: tclsh scripts/cell_models.tcl KIT_VERILOG_DIR OUTPUT
#
# The kit ships simulation models for its RVT cells only, and repeats its
# primitives in every file. This writes one file for the simulator with each
# primitive once and each cell in the LVT, RVT and SLVT flavours, which differ
# only in the suffix of the name.
#
# Register and latch outputs get 20 ps of delay. The netlist runs without
# specify delays, so the clock reaches every sink at the same time, and a
# register that changed at once could race a neighbour deeper in the tree.

lassign $argv kit output
if { $kit eq "" || $output eq "" } {
  puts stderr "usage: tclsh cell_models.tcl KIT_VERILOG_DIR OUTPUT"
  exit 2
}

set files [lsort [glob -nocomplain $kit/asap7sc7p5t_*_RVT_*.v]]
lappend files $kit/empty.v
if { [llength $files] < 6 } {
  puts stderr "cell models: expected five kit files and empty.v in $kit"
  exit 1
}

set primitives {}
set modules {}
foreach file $files {
  set channel [open $file r]
  set text [read $channel]
  close $channel

  set block ""
  foreach line [split $text "\n"] {
    if { [regexp {^(primitive|module)\s+(\w+)} $line -> kind name] } {
      set block ""
    }
    append block $line "\n"
    if { [regexp {^endprimitive} $line] && ![dict exists $primitives $name] } {
      dict set primitives $name $block
    }
    if { [regexp {^endmodule} $line] && [regsub {_ASAP7_75t_R$} $name "" base] } {
      dict set modules $base $block
    }
  }
}

set channel [open $output w]
puts $channel "`timescale 1ns/10ps"
dict for {name block} $primitives {
  puts $channel "$block\n"
}
foreach flavour {R L SL} {
  dict for {name block} $modules {
    regsub {^module\s+(\w+)_ASAP7_75t_R\M} $block "module \\1_ASAP7_75t_$flavour" block
    if { [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
      regsub -all {\mbuf \(} $block "buf #(0.02) (" block
    }
    puts $channel "`celldefine\n$block\n`endcelldefine\n"
  }
}
close $channel
puts "cell models: [dict size $modules] cells in three flavours, [dict size $primitives] primitives, in $output"
