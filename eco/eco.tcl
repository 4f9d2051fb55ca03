source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set flow_dir $::env(ECO_FLOW_DIR)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Sign-off's own parasitics where they exist, so that the repair sees the
# paths that sign-off failed; else a fresh extraction.
define_process_corner -ext_model_index 0 X
set spef_dir $::env(ECO_SPEF_DIR)
if { [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef] } {
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
  puts "eco: parasitics from $spef_dir"
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/7_eco_before.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_before.spef
  }
  puts "eco: parasitics extracted"
}

# endpoints that sign-off listed, one a line
set endpoints {}
if { [file exists $::env(ECO_ENDPOINTS)] } {
  set list [open $::env(ECO_ENDPOINTS)]
  foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if { $line != "" && ![string match #* $line] } {
      lappend endpoints $line
    }
  }
  close $list
}

proc report_endpoints { endpoints label } {
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if { [llength $pin] == 0 } {
      set pin [get_ports -quiet $endpoint]
    }
    if { [llength $pin] == 0 } {
      puts "eco $label: $endpoint not found"
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "eco %s: %-60s setup %8.1f hold %8.1f" $label $endpoint $setup $hold]
  }
}

set ::timing_stage eco_before
source [file join $flow_dir timing_report.tcl]
report_endpoints $endpoints before

# cells as they stand, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair on the routed wires
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement

# New, resized and moved cells lose the wires of all their nets, which the
# incremental global route and the detailed route then lay again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]

# timing after the round, on freshly extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
set ::timing_stage eco_after
source [file join $flow_dir timing_report.tcl]
report_endpoints $endpoints after
