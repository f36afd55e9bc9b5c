# Timing on the global routes, after their repair

source [file join [file dirname [info script]] register_vt.tcl]
restore_register_vt

source [file join [file dirname [info script]] stage_report.tcl]
report_stage 5_grt
