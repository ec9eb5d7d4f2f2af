# Timing of the routed top

source [file join [file dirname [info script]] report_stage.tcl]

# Read the extracted parasitics into each corner. One read for all corners leaves hold at FF a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

stage::report final
