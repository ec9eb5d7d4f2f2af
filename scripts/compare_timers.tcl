# Trunk, reset and port clock reports for timer correlation

set out $::env(CORR_OUT)

# Scenes to report, or one empty name in a session of one corner
set scenes [expr {[info exists ::env(CORR_SCENES)] && $::env(CORR_SCENES) ne "" ? $::env(CORR_SCENES) : [list ""]}]
set trunk {clock_trunk_root clock_trunk_1 clock_trunk_tile clock_trunk_tile0 clock_trunk_tile00
           clock_trunk_tile1 clock_trunk_tile11}
set port_register {u_inport/port_data[0]$_DFF_P_}
file mkdir [file dirname $out]

proc note {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

foreach scene $scenes {
  set pick [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set one [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set label [expr {$scene eq "" ? "only" : $scene}]
  set file $out.$label.rpt
  set style {-format full_clock_expanded -fields {slew cap input_pin} -digits 2}
  puts "compare_timers: scene $label into $file"

  # Clock trunk to tile 7 late and to tile 0 early and late
  report_checks -path_delay max -from {g_tile[7].u_tile/clk} {*}$pick {*}$style > $file
  report_checks -path_delay max -from {g_tile[0].u_tile/clk} {*}$pick {*}$style >> $file

  # Reset into tile 0, both sides
  report_checks -path_delay min -to {g_tile[0].u_tile/rst_n} {*}$pick {*}$style >> $file
  report_checks -path_delay max -to {g_tile[0].u_tile/rst_n} {*}$pick {*}$style >> $file

  # Clock to a port register in the north band
  report_checks -path_delay min -to [get_pins $port_register/D] {*}$pick {*}$style >> $file
  report_checks -path_delay max -to [get_pins $port_register/D] {*}$pick {*}$style >> $file

  # Drive and effective load of every trunk buffer
  foreach buffer $trunk {
    foreach side {-max -min} {
      note $file "dcalc $buffer $side"
      report_dcalc -from $buffer/A -to $buffer/Y {*}$one $side -digits 3 >> $file
    }
  }
  foreach buffer $trunk {
    report_net {*}$one -digits 3 [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]] >> $file
  }

  # Slack of every end, for a comparison over the whole design
  if {[info exists ::env(CORR_ENDS)] && $::env(CORR_ENDS)} {
    set ends [open $out.$label.ends w]
    foreach side {max min} {
      foreach end [find_timing_paths -path_delay $side {*}$pick -group_path_count 10000000 -endpoint_path_count 1] {
        puts $ends "$side\t[get_full_name [get_property $end endpoint]]\t[get_property $end slack]"
      }
    }
    close $ends
  }
}
puts "compare_timers: done"
