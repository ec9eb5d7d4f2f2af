# Soft-value output timing at a stage

# Read the libraries of both corners, the stage's database and its written constraints
define_corners slow fast
foreach corner {slow fast} variable {SOFT_SLOW_LIBS SOFT_FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SOFT_DB)
read_sdc $::env(SOFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]

# Time the wires as the stage did: the placement's estimate, or the global routes read back from their guides
if {[info exists ::env(SOFT_GUIDES)]} {
  read_guides $::env(SOFT_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "soft_timing: read $::env(SOFT_DB)"

# Worst setup at SS and hold at FF, of the whole top and of the soft-value ports
set soft [get_ports {soft_valid soft_data[*]}]
puts [format "soft_timing: top setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
set out [open $::env(SOFT_OUT) w]
puts $out "port\tsetup_ss\thold_ff"
set worst_setup 1e9
set worst_hold 1e9
foreach object $soft {
  set port [get_full_name $object]
  set setup [get_property [lindex [find_timing_paths -to $object -path_delay max -scene slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $object -path_delay min -scene fast] 0] slack]
  puts $out [format "%s\t%.1f\t%.1f" $port $setup $hold]
  if {$setup < $worst_setup} {
    set worst_setup $setup
    set setup_port $port
  }
  if {$hold < $worst_hold} {
    set worst_hold $hold
    set hold_port $port
  }
}
close $out
puts [format "soft_timing: soft outputs setup %.1f ps at SS (%s), hold %.1f ps at FF (%s)" \
  $worst_setup $setup_port $worst_hold $hold_port]
puts "soft_timing: wrote $::env(SOFT_OUT)"
