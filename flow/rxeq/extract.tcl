# Extraction of the routed top

# Extract the layout with OpenROAD, as sign-off does, and read the result into both corners. The router's
# own extraction spreads a long straight wire's capacitance along it, and read the trunk to tile 7 38 ps
# earlier than sign-off on the same layout.
proc extract_routed {name} {
  set def $::env(RESULTS_DIR)/${name}_extract.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    EXTRACT_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
    openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit $::env(EXTRACT_SCRIPT) >@ stdout
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Read the wires that a session before extracted, into both corners
proc read_extracted {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  if {![file exists $spef]} {
    error "extract: no $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
