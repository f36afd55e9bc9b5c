# Scan chains, then timing after global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

estimate_parasitics -placement
report_worst_slack -max
report_tns
