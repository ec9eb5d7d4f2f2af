# Hand-off constraints timed in a plain timer

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
puts "sdc_check: $level in $mode mode at $corner"
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL  cannot read $file"
    exit 1
  }
}

# Read the kit's libraries of this corner, the macros' views and the level's netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $level

# Read the constraints, then the parasitics, so that the port loads are in
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

source [file join [file dirname [info script]] port_groups.tcl]
write_port_slacks $level $mode [list [lindex [sta::scenes] 0] $corner] $::env(CHECK_OUT)
