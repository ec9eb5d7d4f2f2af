# Top pins

source [file join [file dirname [info script]] geometry.tcl]

namespace eval floorplan {
  # Put a pin on the nearest track at or east of x, on the north or south edge.
  proc edge_pin {name x edge} {
    variable die_y1
    variable m5_pitch
    variable track_offset
    set x [expr {$track_offset + ceil(($x - $track_offset) / $m5_pitch - 1e-6) * $m5_pitch}]
    set y [expr {$edge eq "north" ? $die_y1 : 0}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
  }

  # Samples above their tile and soft values below it, in bit order from west to east
  set step [snap_down [expr {$tile_width / 26}] $m5_pitch]
  foreach slot {0 1 2 3 4 5 6 7} {
    set x [expr {$tile_x($slot) + $step}]
    if {$slot == 0} {
      edge_pin smp_valid $x north
      edge_pin soft_valid $x south
    }
    for {set bit 0} {$bit < 24} {incr bit} {
      set x [expr {$x + $step}]
      set index [expr {24 * $slot + $bit}]
      edge_pin "smp_data\[$index\]" $x north
      edge_pin "soft_data\[$index\]" $x south
    }
  }
  puts "floorplan: samples and soft values over and under tiles 0 to 7, [format %.3f $step] um apart"

  # West edge from the north: clock and reset entry, scan, then the AHB-Lite slave
  set west {clk rst_n scan_en}
  foreach bit {0 1 2 3 4 5 6 7} {
    lappend west "scan_in\[$bit\]"
  }
  foreach bit {0 1 2 3 4 5 6 7} {
    lappend west "scan_out\[$bit\]"
  }
  lappend west hclk hresetn ahb_sel ahb_trans\[0\] ahb_trans\[1\] ahb_write ahb_ready
  foreach bit {0 1 2} {
    lappend west "ahb_size\[$bit\]"
  }
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend west "ahb_addr\[$bit\]"
  }
  lappend west ahb_readyout ahb_resp
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend west "ahb_wdata\[$bit\]" "ahb_rdata\[$bit\]"
  }

  # Space them ten M4 tracks apart, from two rows under the core's top
  set y [expr {$track_offset + floor(($core_y1 - 2 * $row - $track_offset) / $m4_pitch) * $m4_pitch}]
  foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y - 10 * $m4_pitch}]
  }
  puts "floorplan: [llength $west] pins on the west edge, down to [format %.3f $y] um"
}
