# Port groups and their worst slack

set port_groups {
  rxeq_tile {
    north {first_slot smp_valid smp_data[*] ref_cos[*] ref_sin[*] cup_row[*] cup_data[*] gat_sel gat_row[*]}
    gather {gat_data[*]}
    lanes {west_valid* west_data* east_valid* east_data*}
    scan {scan_in[*] scan_out[*] scan_en}
    reset {rst_n}
    soft {soft_valid soft_data[*]}
  }
  rxeq {
    samples {smp_valid smp_data[*]}
    soft {soft_valid soft_data[*]}
    ahb {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready ahb_readyout ahb_rdata[*] ahb_resp}
    scan {scan_in[*] scan_out[*] scan_en}
    resets {rst_n hresetn}
  }
}

# Worst slack of the paths that start or end at the ports, or none
proc worst_port_slack {ports delay scene} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  set worst ""
  foreach {side list} [list -from $inputs -to $outputs] {
    if {![llength $list]} {
      continue
    }
    foreach path [find_timing_paths $side $list -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Write the worst setup and hold slack of each group at each scene, one line each
proc write_port_slacks {level mode scenes path} {
  set file [open $path w]
  puts $file "level\tmode\tcorner\tgroup\tcheck\tslack_ps"
  foreach {scene corner} $scenes {
    dict for {group patterns} [dict get $::port_groups $level] {
      foreach pattern $patterns {
        if {![llength [get_ports -quiet $pattern]]} {
          error "port group $group: $pattern matches no port of $level"
        }
      }
      foreach {check delay} {setup max hold min} {
        set slack [worst_port_slack $patterns $delay $scene]
        set text none
        if {$slack ne ""} {
          set text [format %.2f $slack]
        }
        puts $file [join [list $level $mode $corner $group $check $text] \t]
        puts "port_slack: $level $mode $corner $group $check $text"
      }
    }
  }
  close $file
}
