# Stage report

# Write setup, hold, insertion and skew at both corners into REPORTS_DIR/STAGE_timing.rpt
proc report_stage {stage} {
  set setup [worst_slack -max -scene slow]
  set hold_slow [worst_slack -min -scene slow]
  set hold_fast [worst_slack -min -scene fast]
  set lines [list \
    [format "wns %.1f ps at SS" $setup] \
    [format "tns %.1f ps at SS" [total_negative_slack -max -scene slow]] \
    [format "hold %.1f ps at SS, %.1f ps at FF" $hold_slow $hold_fast] \
    [format "hold tns %.1f ps at SS, %.1f ps at FF" \
      [total_negative_slack -min -scene slow] [total_negative_slack -min -scene fast]]]

  with_output_to_variable latency_slow { report_clock_latency -scenes slow -digits 1 }
  with_output_to_variable latency_fast { report_clock_latency -scenes fast -digits 1 }
  with_output_to_variable skew_slow { report_clock_skew -scenes slow -digits 1 }
  with_output_to_variable skew_fast { report_clock_skew -scenes fast -digits 1 }
  with_output_to_variable ends { report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 }
  with_output_to_variable early { report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 }
  with_output_to_variable paths { report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 }

  set report [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
  puts $report [join $lines \n]
  puts $report "\nClock at SS\n$latency_slow\n$skew_slow\nClock at FF\n$latency_fast\n$skew_fast"
  puts $report "Setup at SS\n$ends\nHold at FF\n$early\nLimits\n$limits\n$paths"
  close $report

  foreach line $lines {
    puts "$stage: $line"
  }
  puts "$stage: report in $::env(REPORTS_DIR)/${stage}_timing.rpt"
}
