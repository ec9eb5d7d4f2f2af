# Repair on the global routes, probe

# Stand in for post_grt.tcl through POST_GLOBAL_ROUTE_TCL. Variables of the probe:
#   GRT_FLOW_DIR       flow scripts of the run (clock_balance.tcl, report_stage.tcl), default flow/rxeq
#   GRT_SETTINGS       Tcl file sourced ahead of the repair, default none
#   GRT_SETUP_ARGS     more options of the setup repair
#   GRT_HOLD_ARGS      more options of the hold repair
#   GRT_HOLD_FIRST     1 repairs hold ahead of setup, 2 also places and routes its buffers before setup
#   GRT_ROUTE_SETUP    1 places and routes the setup repair's changes before the last hold repair
#   GRT_PROBE_NAME     name of the run, for the report and the printed lines
set flow_dir [expr {[info exists ::env(GRT_FLOW_DIR)] ? $::env(GRT_FLOW_DIR) :
  [file normalize [file join [file dirname [info script]] .. flow rxeq]]}]
set ::probe_name [expr {[info exists ::env(GRT_PROBE_NAME)] ? $::env(GRT_PROBE_NAME) : "probe"}]
set probe_name $::probe_name
set setup_args [expr {[info exists ::env(GRT_SETUP_ARGS)] ? $::env(GRT_SETUP_ARGS) : ""}]
set hold_args [expr {[info exists ::env(GRT_HOLD_ARGS)] ? $::env(GRT_HOLD_ARGS) : ""}]
set hold_first [expr {[info exists ::env(GRT_HOLD_FIRST)] ? $::env(GRT_HOLD_FIRST) : 0}]
source [file join $flow_dir clock_balance.tcl]
puts "$probe_name: flow scripts from $flow_dir"

# Hold ends under the margin at both corners, one line an end
proc hold_ends {label} {
  set probe_name $::probe_name
  set margin $::env(HOLD_SLACK_MARGIN)
  set out [open $::env(REPORTS_DIR)/${probe_name}_hold_${label}.txt w]
  foreach scene {fast slow} {
    set count 0
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path slack]
      set pin [get_full_name [get_property $path endpoint]]
      puts $out [format "%s %s %.2f" $scene $pin $slack]
      if {$slack < $margin} {
        incr count
      }
    }
    puts [format "%s: %s hold at %s: worst %.2f ps, tns %.1f ps, %d ends under the margin" $probe_name $label \
      $scene [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] $count]
  }
  puts [format "%s: %s setup at SS: wns %.1f ps, tns %.1f ps" $probe_name $label \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
  close $out
}

# Balance on the routes' parasitics
estimate_parasitics -global_routing
global_route -start_incremental
clock_balance::balance grt global_routing
hold_ends before

# Load the router's settings under trial
if {[info exists ::env(GRT_SETTINGS)] && $::env(GRT_SETTINGS) ne ""} {
  puts "$probe_name: settings from $::env(GRT_SETTINGS)"
  source $::env(GRT_SETTINGS)
}

# Repair hold first if asked, then setup and hold
if {$hold_first} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_args
  hold_ends after_first_hold
}
if {$hold_first > 1} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${probe_name}_congestion_hold.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  hold_ends after_hold_routes
}
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
  -skip_last_gasp {*}$setup_args
hold_ends after_setup
if {[info exists ::env(GRT_ROUTE_SETUP)] && $::env(GRT_ROUTE_SETUP)} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${probe_name}_congestion_setup.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  hold_ends after_setup_routes
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_args
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${probe_name}_congestion.rpt

# Report as the stage does
estimate_parasitics -global_routing
hold_ends end
stage::report $probe_name
