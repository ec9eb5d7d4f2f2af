# Repair on the global routes

source [file join [file dirname [info script]] clock_balance.tcl]

# Balance the register groups again on the routes' parasitics, then repair setup by sizing alone and hold,
# and route the changes. The trunk's long wires come out some 90 ps slower here than in the placement's
# estimate. A full repair with new buffers, routed again, left 1,300 to 5,000 tracks of overflow in the
# band over tiles 0 and 1, against under 200 before it.
estimate_parasitics -global_routing
global_route -start_incremental
clock_balance::balance grt global_routing
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
stage::report grt
