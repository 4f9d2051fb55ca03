cd [file dirname [file dirname [file normalize [info script]]]]
source scripts/views_common.tcl

set out $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
file mkdir $out $work

views_read_layout $::env(VIEWS_DEF)

# abstracts: one with every used layer blocked whole, for the pins and the
# signal layers, and one with the drawn shapes, for the supply mesh
write_abstract_lef -bloat_occupied_layers $work/occupied.lef
write_abstract_lef $work/shapes.lef

# netlists
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
if { ![llength $physical] } {
  error "no fill, tap or decap cells found"
}
write_verilog -remove_cells [lsort -unique $physical] $out/charleston.v
write_verilog -include_pwr_gnd $out/charleston_physical.v
puts "wrote the abstracts and the netlists of $::env(VIEWS_DEF)"
