# Scan chains and spare cells, then timing after global placement

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]

estimate_parasitics -placement
report_worst_slack -max
report_tns
