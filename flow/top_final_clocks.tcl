# Top clock groups on the extracted layout

source [file join [file dirname [info script]] top_clock_report.tcl]
top_clock_report $::env(REPORTS_DIR)/top_clocks_final.txt
