# GLOBAL PLACEMENT HOOK (second base): the placement report, then the spare cells.
source [file join [file dirname [info script]] place_report.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
