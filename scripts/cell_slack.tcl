# Slack through chosen cells of a routed level

set nldm $::env(PLATFORM_DIR)/lib/NLDM
puts "cell_slack: $::env(SLACK_DB) with [file tail $::env(SLACK_SPEF)]"

# Read both corners as the flow's final report does
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach {corner kit view} {slow SS slow fast FF fast} {
  foreach vt {LVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$date.lib*] 0]
    }
  }
  read_liberty -corner $corner $nldm/fakeregfile_64x64.lib
  read_liberty -corner $corner $nldm/fakeram_256x64.lib
  foreach lib $::env(SLACK_BLOCK_LIBS) {
    read_liberty -corner $corner [string map [list @ $view] $lib]
  }
}
read_db $::env(SLACK_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLACK_SPEF)
}

# Constrain behind the built tree after the wires, as the final report does, since the port budgets count
# from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
puts "cell_slack: read, timing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Look up a cell's pin, its name taken as it stands or with its brackets escaped
proc pin_of {cell port} {
  set pin [get_pins -quiet $cell/$port]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $cell]/$port]
  }
  return $pin
}

proc worst {values} {
  set numbers [lmap value $values { expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : [continue]} }]
  expr {[llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : "INF"}
}

# Write setup and hold slack at each output, and its early and late delay from the input
set names [split [string trim [read [open $::env(SLACK_NAMES)]]] "\n"]
set out [open $::env(SLACK_OUT) w]
puts $out "cell\tsetup\thold\tdelay_min\tdelay_max"
set missing 0
set done 0
foreach name $names {
  set input [pin_of $name A]
  set output [pin_of $name Y]
  if {[llength $input] != 1 || [llength $output] != 1} {
    incr missing
    continue
  }
  set setup [worst [list [get_property $output slack_max]]]
  set hold [worst [list [get_property $output slack_min]]]
  set early_in [worst [list [get_property $input arrival_min_rise] [get_property $input arrival_min_fall]]]
  set early_out [worst [list [get_property $output arrival_min_rise] [get_property $output arrival_min_fall]]]
  set late_in [worst [list [get_property $input arrival_max_rise]]]
  set late_out [worst [list [get_property $output arrival_max_rise]]]
  if {[catch {
    set early [expr {$early_in eq "INF" || $early_out eq "INF" ? 0.0 : $early_out - $early_in}]
    set late [expr {$late_in eq "INF" || $late_out eq "INF" ? 0.0 : $late_out - $late_in}]
  }]} {
    puts "cell_slack: $name arrivals $early_in $early_out $late_in $late_out, taken as unconstrained"
    set early 0.0
    set late 0.0
  }
  puts $out [format "%s\t%s\t%s\t%.2f\t%.2f" $name $setup $hold $early $late]
  if {[incr done] % 2000 == 0} {
    puts "cell_slack: $done cells"
  }
}
close $out
puts "cell_slack: $done cells timed, $missing not found, in $::env(SLACK_OUT)"
if {$missing} {
  exit 1
}
