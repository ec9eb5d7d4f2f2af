# Cell area over the north band's rows, in bins of 20 um by five rows, as a share of each bin's area.
# Not part of the build: it gave the band's cell density in the record of the global-route overflow
# (runs/route_overflow.rst). Run on a top database (DB); the band's rows start at y = 103.41 um.

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bottom 103.41
set bin_x 20.0
set bin_y [expr {5 * 0.27}]

array set area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {[$box yMin] / $dbu}]
  if {$y < $bottom} {
    continue
  }
  set key [expr {int([$box xMin] / $dbu / $bin_x)}],[expr {int(($y - $bottom) / $bin_y)}]
  set cell [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + $cell}]
}

# One line a bin row, top row first; a dot where a bin holds no cell
set columns [expr {int(ceil([[$block getDieArea] xMax] / $dbu / $bin_x))}]
for {set row 4} {$row >= 0} {incr row -1} {
  set line [format "%7.2f" [expr {$bottom + $row * $bin_y}]]
  for {set column 0} {$column < $columns} {incr column} {
    if {[info exists area($column,$row)]} {
      append line [format " %3.0f" [expr {100 * $area($column,$row) / ($bin_x * $bin_y)}]]
    } else {
      append line "   ."
    }
  }
  puts $line
}
set line "   x ->"
for {set column 0} {$column < $columns} {incr column} {
  append line [format " %3.0f" [expr {$column * $bin_x}]]
}
puts $line
