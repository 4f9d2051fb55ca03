set ::timing_stage grt
source [file join [file dirname [info script]] timing_report.tcl]
