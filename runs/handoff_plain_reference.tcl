# Project constraints in the plain timer

# Read the kit's libraries of one corner, the macros' views and the level's hand-off netlist
foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PROBE_NETLIST)
link_design $::env(PROBE_LEVEL)
read_spef $::env(PROBE_SPEF)

# Read the committed constraints as sign-off does, with the helper's reference register, then the parasitics again
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(PROBE_MODE)
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PROBE_SPEF)

# Worst slack of each port group, with and without credit for the reference register's clock path
source [file join [file dirname [info script]] .. scripts port_groups.tcl]
set scene [list [lindex [sta::scenes] 0] $::env(PROBE_CORNER)]
write_port_slacks $::env(PROBE_LEVEL) $::env(PROBE_MODE) $scene $::env(PROBE_OUT).tsv
set ::sta_crpr_enabled 0
write_port_slacks $::env(PROBE_LEVEL) $::env(PROBE_MODE) $scene $::env(PROBE_OUT)_no_crpr.tsv

# Show which arrival of the reference register an output's setup and hold take
report_checks -to [get_ports {soft_data[*]}] -format full_clock_expanded -digits 2
report_checks -to [get_ports {soft_data[*]}] -path_delay min -format full_clock_expanded -digits 2
