# Tile pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread ports in order along a stretch of a north or south edge
proc spread {names y from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Clock in the middle of the north edge
set middle [expr {$width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $height] -force_to_die_boundary

# North edge, west of the clock and east of it
set north [port_names {rst_n first_slot scan_en smp_valid smp_data[*] ref_cos[*] ref_sin[*] gat_sel gat_row[*] gat_data[*] cup_row[*] cup_data[*]}]
set corner 1.0
set gap 0.5
set west_share [expr {int(round([llength $north] / 2.0))}]
spread [lrange $north 0 [expr {$west_share - 1}]] $height $corner [expr {$middle - $gap}]
spread [lrange $north $west_share end] $height [expr {$middle + $gap}] [expr {$width - $corner}]
puts "pins: [expr {[llength $north] + 1}] on the north edge"

# Soft values on the south edge
set south [port_names {soft_valid soft_data[*]}]
spread $south 0 $corner [expr {$width - $corner}]
puts "pins: [llength $south] on the south edge"

# Scan pins at the middle of the band that each chain fills
set pitch 0.192
set scan [port_names {scan_in[*]}]
set taken {}
set chain 0
foreach name $scan {
  set y [expr {round(($chain + 0.5) * $height / [llength $scan] / $pitch) * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [string map {scan_in scan_out} $name] -layer M4 -location [list $width $y] -force_to_die_boundary
  lappend taken $y
  incr chain
}

# Lanes around the middle of the west and east edges, clear of the scan pins
set lanes [port_names {west_valid* west_data*}]
set y [expr {round(($height - [llength $lanes] * $pitch) / 2 / $pitch) * $pitch}]
foreach name $lanes {
  while {[llength [lmap used $taken {expr {abs($used - $y) < 0.5 ? 1 : [continue]}}]]} {
    set y [expr {$y + $pitch}]
  }
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [string map {west east} $name] -layer M4 -location [list $width $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts "pins: [expr {[llength $lanes] + [llength $scan]}] on each of the west and east edges"
