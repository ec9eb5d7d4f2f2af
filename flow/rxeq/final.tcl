# Timing of the routed top

source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] extract.tcl]

# Time the final layout on the extraction that sign-off reads, which replaces the router's own for the
# project's checks and the hand-off views, under the constraints read after the wires as sign-off reads them
extract_routed 6_final
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
stage::report final
