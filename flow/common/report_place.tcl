# Placement report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard-cell area, taps and buffers included, over the core
set area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

with_output_to_variable worst { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -max -digits 1 }
with_output_to_variable ends { report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 }
with_output_to_variable inputs { report_checks -path_delay max -scenes slow -from [all_inputs] -group_path_count 5 -format end -digits 1 }
with_output_to_variable outputs { report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 5 -format end -digits 1 }
with_output_to_variable paths { report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 }

set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
puts $report [format "utilization %.2f%% (%d cells, %.1f um2 over a core of %.1f um2)" \
  [expr {100 * $area / $core_area}] $count $area $core_area]
puts $report "wns [lindex $worst end] ps at SS"
puts $report "tns [lindex $total end] ps at SS"
puts $report "\n$ends\nFrom the inputs\n$inputs\nTo the outputs\n$outputs\n$paths"
close $report
puts "report: placement timing in $::env(REPORTS_DIR)/place_timing.rpt"
