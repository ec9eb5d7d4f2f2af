# Hand-off views of a routed level

set design $::env(DESIGN)
set view $::env(VIEW)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set out $::env(VIEW_OUT)

# Stop on the first missing input
foreach variable {VIEW_NETLISTS VIEW_BLOCK_SPEF} {
  if {![info exists ::env($variable)]} {
    set ::env($variable) ""
  }
}
set inputs [concat $::env(TECH_LEF) $::env(VIEW_LEFS) $::env(VIEW_DEF)]
if {$view ne "lef"} {
  lappend inputs $::env(VIEW_SDC) $::env(VIEW_SPEF) {*}$::env(VIEW_LIBS) {*}$::env(VIEW_NETLISTS)
  foreach {block spef} $::env(VIEW_BLOCK_SPEF) {
    lappend inputs $spef
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL  cannot read $file"
    exit 1
  }
}

# Read the kit, the macros and the hardened blocks, unless the netlists are linked from Liberty alone
if {$::env(VIEW_NETLISTS) eq ""} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
}

# Write the abstract, with every layer that holds metal blocked over the whole outline
if {$view eq "lef"} {
  read_def $::env(VIEW_DEF)
  write_abstract_lef -bloat_occupied_layers $out
  puts "handoff: wrote $out"
  exit
}

# Load this corner alone. With several loaded, every view takes the slow clock-to-output.
set label [expr {$mode eq "func" ? $view : "$mode $view"}]
set library [expr {$mode eq "func" ? "${design}_$view" : "${design}_${mode}_$view"}]
puts "handoff: $design at $label"
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Read a level without blocks from its DEF. A level with blocks is linked flat from the netlists, so that the
# model's clock tree arcs reach the registers inside the blocks, which a block's own model hides.
if {$::env(VIEW_NETLISTS) eq ""} {
  puts "handoff: layout from $::env(VIEW_DEF)"
  read_def $::env(VIEW_DEF)
} else {
  foreach netlist $::env(VIEW_NETLISTS) {
    puts "handoff: netlist from $netlist"
    read_verilog $netlist
  }
  link_design $design
}
proc read_parasitics {} {
  read_spef $::env(VIEW_SPEF)
  foreach {block spef} $::env(VIEW_BLOCK_SPEF) {
    foreach instance [get_cells -filter "ref_name == $block" *] {
      read_spef -path [get_full_name $instance] $spef
    }
  }
}
read_parasitics

# Copy the constraints without the lines that drive a port from a library cell.
# write_timing_model counts a port's driving cell into every arc, which the integrator then counts again.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] \n]
close $source
set drivers [lsearch -all -regexp $lines {^\s*set_driving_cell\s.*-lib_cell}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s.*-lib_cell}]

# Free scan_en in the shift view. The mode holds it at 1, which would leave the port without the setup
# and hold that the integrator needs to time its switch between capture and shift.
set held {}
if {$mode eq "shift"} {
  set held [lsearch -all -regexp $lines {^\s*set_case_analysis\s.*\[get_ports\s+scan_en\]}]
  set lines [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis\s.*\[get_ports\s+scan_en\]}]
}
set sdc $::env(VIEW_SDC_COPY)
set sink [open $sdc w]
puts $sink [join $lines \n]
close $sink
puts "handoff: [llength $drivers] driving cell lines and [llength $held] scan_en case analysis lines left out of $sdc"

# Read them behind the built tree, then the parasitics again, since the loads were set after the first read
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# Insertion of each clock at its registers, which the model carries as the clock pin's clock tree arcs
puts [format "handoff: %s setup %.1f ps, hold %.1f ps" $label [worst_slack -max] [worst_slack -min]]
report_clock_latency -digits 1

# Mean arrival of each clock at its registers, from which the port budgets count
set file [open $::env(VIEW_CLOCKS) w]
puts $file "level\tcorner\tclock\tmean_arrival_ps"
foreach clock [all_clocks] {
  set mean [mean_clock_arrival [get_name $clock]]
  puts $file [join [list $design $view [get_name $clock] [format %.1f $mean]] \t]
  puts [format "handoff: %s arrives at its registers at %.1f ps on average" [get_name $clock] $mean]
}
close $file

write_timing_model -library_name $library -cell_name $design $out
puts "handoff: wrote $out"
