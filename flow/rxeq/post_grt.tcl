# Repair on the global routes

source [file join [file dirname [info script]] clock_balance.tcl]

# Balance the register groups again on the routes' parasitics. The trunk's long wires come out some 90 ps
# slower here than in the placement's estimate.
estimate_parasitics -global_routing
global_route -start_incremental
clock_balance::balance grt global_routing

# Repair hold ahead of setup, and route its buffers before the setup repair times them. The setup repair
# takes all its moves back when it starts with ends that miss hold and its own hold passes leave any of
# them short, which cost 250 to 400 ps of setup whenever the clock tree left a few ends some ps short.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
global_route -start_incremental

# Repair setup by sizing alone. A full repair with new buffers, routed again, left 1,300 to 5,000 tracks of
# overflow in the band over tiles 0 and 1, against under 200 before it.
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp

# Route the sizing, then repair hold once more. Detailed placement moves a few port buffers here, and
# their new routes can take 10 ps of hold from an input's path.
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
stage::report grt
