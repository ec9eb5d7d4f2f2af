# Tile abstract

# Read the kit
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}

# Write the outline, pins and blockages from the floorplan
if {$::env(ABSTRACT_VIEW) eq "lef"} {
  puts "tile abstract: outline and pins from $::env(TILE_DEF)"
  read_def $::env(TILE_DEF)
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)
  exit
}

# Load one corner only, or every arc gets the slow clock-to-output.
puts "tile abstract: $::env(ABSTRACT_VIEW) timing from $::env(TILE_DEF)"
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(TILE_DEF)

# Read the tile's constraints without their driving cells
set source [open $::env(TILE_SDC)]
set lines [split [read $source] \n]
close $source
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell}]
set copy [file rootname $::env(ABSTRACT_OUT)].sdc
set sink [open $copy w]
puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $sink
read_sdc $copy

# Drive the data inputs again, leaving the clock pin ideal. A driver on clk would be counted into every arc.
if {[regexp -- {-lib_cell\s+(\S+)} [lindex $drivers 0] -> cell] && [regexp -- {-pin\s+(\S+)} [lindex $drivers 0] -> pin]} {
  set_driving_cell -lib_cell $cell -pin $pin [delete_from_list [all_inputs] [get_ports clk]]
}

# Time the placed tile
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {[info exists ::env(TILE_CLOCK_BUILT)] && $::env(TILE_CLOCK_BUILT)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name rxeq_tile_$::env(ABSTRACT_VIEW) $::env(ABSTRACT_OUT)
puts "tile abstract: wrote $::env(ABSTRACT_OUT)"
