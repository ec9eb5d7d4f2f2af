# Parasitics of a routed DEF, extracted as sign-off extracts them

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
puts "extract_like_signoff: [file tail $::env(EXTRACT_DEF)] into $::env(EXTRACT_SPEF)"

# Read the LEFs, the technology LEF first
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts the kit's resistance, which the technology LEF leaves at 0. The platform's wire values
# list them in kOhm up to V8. V9 joins only the top straps of the grid, which are not timed.
set values [open $platform/setRC.tcl]
foreach line [split [read $values] \n] {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $values

# Extract with the platform's one set of rules and write the file for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract_like_signoff: done"
