# Timing of the routed top

source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] extract.tcl]

# Time the final layout on the extraction that sign-off reads, which replaces the router's own for the
# project's checks and the hand-off views
extract_routed 6_final
stage::report final
