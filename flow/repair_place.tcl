# Setup repair before legalization

repair_timing -setup -repair_tns 100
source [file join [file dirname [info script]] register_vt.tcl]
restore_register_vt
report_worst_slack -max
report_tns
