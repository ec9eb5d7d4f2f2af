# After global placement

source [file join [file dirname [info script]] release_regions.tcl]
source [file join [file dirname [info script]] wrap_lanes.tcl]
