# Top stage report

namespace eval stage {
  # Mean late arrival of the clock at a list of pins, in ps
  proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
  }

  # Clock pins of the top's own rising-edge registers on clk, and the tiles' clock pins
  proc register_pins {} {
    set pins {}
    foreach pin [get_pins -quiet [all_registers -clock clk -edge_triggered -clock_pins]] {
      set master [get_property [get_property $pin instance] ref_name]
      if {![string match DFF* $master] && ![string match SDF* $master]} {
        continue
      }
      lappend pins $pin
    }
    return $pins
  }
  proc tile_pins {} {
    get_pins -quiet {g_tile[*].u_tile/clk}
  }

  # Write setup, hold, clock insertion and skew at both corners into REPORTS_DIR/STAGE_timing.rpt
  proc report {name} {
    set registers [register_pins]
    set tiles [tile_pins]
    set lines [list \
      [format "wns %.1f ps at SS" [worst_slack -max -scene slow]] \
      [format "tns %.1f ps at SS" [total_negative_slack -max -scene slow]] \
      [format "wns %.1f ps at FF" [worst_slack -max -scene fast]] \
      [format "hold %.1f ps at SS, %.1f ps at FF" [worst_slack -min -scene slow] [worst_slack -min -scene fast]] \
      [format "hold tns %.1f ps at SS, %.1f ps at FF" \
        [total_negative_slack -min -scene slow] [total_negative_slack -min -scene fast]] \
      [format "clock at SS: registers %.1f ps, tile pins %.1f ps from the clk port" \
        [mean_arrival $registers] [mean_arrival $tiles]]]

    with_output_to_variable latency_slow { report_clock_latency -scenes slow -digits 1 }
    with_output_to_variable latency_fast { report_clock_latency -scenes fast -digits 1 }
    with_output_to_variable skew_slow { report_clock_skew -scenes slow -digits 1 }
    with_output_to_variable skew_fast { report_clock_skew -scenes fast -digits 1 }
    with_output_to_variable ends { report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 }
    with_output_to_variable early { report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 }
    with_output_to_variable paths { report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 }

    set report [open $::env(REPORTS_DIR)/${name}_timing.rpt w]
    puts $report [join $lines \n]
    puts $report "\nClock at SS\n$latency_slow\n$skew_slow\nClock at FF\n$latency_fast\n$skew_fast"
    puts $report "Setup at SS\n$ends\nHold at FF\n$early\nLimits\n$limits\n$paths"
    close $report

    foreach line $lines {
      puts "$name: $line"
    }
    puts "$name: report in $::env(REPORTS_DIR)/${name}_timing.rpt"
  }
}
