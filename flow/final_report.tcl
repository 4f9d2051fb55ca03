set flow_dir [file dirname [info script]]

# The stock report reads the parasitics once, which leaves the fast corner's
# hold a few picoseconds off sign-off. Each corner reads them again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::timing_stage final
source [file join $flow_dir timing_report.tcl]
source [file join $flow_dir clock_report.tcl]
