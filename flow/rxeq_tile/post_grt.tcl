# Timing at global route

source [file join [file dirname [info script]] report_stage.tcl]

report_stage grt
