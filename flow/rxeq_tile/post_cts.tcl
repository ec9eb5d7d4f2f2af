# Repair behind the clock tree

source [file join [file dirname [info script]] report_stage.tcl]

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
