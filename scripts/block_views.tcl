# Block views

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Write the abstract from the routed layout
if {$::env(VIEW) eq "lef"} {
  read_def $::env(VIEW_DEF)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  puts "views: wrote $::env(VIEW_OUT)"
  exit
}

# Load only this corner. With several loaded, every view takes the slow clock-to-output.
set corner $::env(VIEW)
puts "views: $corner timing from $::env(VIEW_DEF)"
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Copy the constraints without their driving cells
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] \n]
close $source
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell}]
set copy [file rootname $::env(VIEW_OUT)].sdc
set sink [open $copy w]
puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $sink

# Read them behind the built tree, then drive the data inputs again.
# A driver on clk would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
foreach line $drivers {
  regexp -- {-lib_cell\s+(\S+)} $line -> cell
  regexp -- {-pin\s+(\S+)} $line -> pin
  set_driving_cell -lib_cell $cell -pin $pin [delete_from_list [all_inputs] [get_ports clk]]
}

# Read the parasitics again, since the loads were set after the first read
read_spef $::env(VIEW_SPEF)

# Report what the model will carry
set slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts [format "views: %s setup %.1f ps, hold %.1f ps, clock pin slew up to %.1f ps" \
  $corner [worst_slack -max] [worst_slack -min] $slew]
report_clock_latency -digits 1
report_clock_skew -digits 1

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"
