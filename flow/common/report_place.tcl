# Placement report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Standard cells, taps and buffers included, and SRAMs, over the core less the hardened blocks
set hardened [expr {[info exists ::env(HARDENED_BLOCKS)] ? $::env(HARDENED_BLOCKS) : {}}]
set cells 0.0
set count 0
set macros 0.0
set blocks 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $hardened} {
    set blocks [expr {$blocks + [area_of $master]}]
  } elseif {[$master isBlock]} {
    set macros [expr {$macros + [area_of $master]}]
  } else {
    set cells [expr {$cells + [area_of $master]}]
    incr count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free [expr {$core_area - $blocks}]

with_output_to_variable worst { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -max -digits 1 }
with_output_to_variable ends { report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 }
with_output_to_variable inputs { report_checks -path_delay max -scenes slow -from [all_inputs] -group_path_count 5 -format end -digits 1 }
with_output_to_variable outputs { report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 5 -format end -digits 1 }
with_output_to_variable paths { report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 }

set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
puts $report [format "utilization %.2f%% (%d cells of %.1f um2 and macros of %.1f um2 over %.1f um2, the core less %.1f um2 of hardened blocks)" \
  [expr {100 * ($cells + $macros) / $free}] $count $cells $macros $free $blocks]
puts $report "wns [lindex $worst end] ps at SS"
puts $report "tns [lindex $total end] ps at SS"
puts $report "\n$ends\nFrom the inputs\n$inputs\nTo the outputs\n$outputs\n$paths"
close $report
puts "report: placement timing in $::env(REPORTS_DIR)/place_timing.rpt"
