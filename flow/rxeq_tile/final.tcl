# Timing of the routed tile

source [file join [file dirname [info script]] report_stage.tcl]

# Read the extracted parasitics into each corner. One read for all corners left hold at FF a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_stage final
