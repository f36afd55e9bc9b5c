# Setup repair before legalization

source [file join [file dirname [info script]] sram_derate.tcl]
sram_repair_derate on
repair_timing -setup -repair_tns 100
sram_repair_derate off
source [file join [file dirname [info script]] register_vt.tcl]
restore_register_vt
report_worst_slack -max
report_tns
