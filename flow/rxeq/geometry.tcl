# Top floorplan geometry

source [file join [file dirname [info script]] sizes.tcl]

namespace eval floorplan {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable core [$block getCoreArea]
  variable die [$block getDieArea]
  variable core_x0 [expr {[$core xMin] / double($dbu)}]
  variable core_y0 [expr {[$core yMin] / double($dbu)}]
  variable core_x1 [expr {[$core xMax] / double($dbu)}]
  variable core_y1 [expr {[$core yMax] / double($dbu)}]
  variable die_x1 [expr {[$die xMax] / double($dbu)}]
  variable die_y1 [expr {[$die yMax] / double($dbu)}]

  # Find the tiles and order them by slot, which is the index in the instance name
  variable tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxeq_tile"} {
      regexp {(\d+)} [$inst getName] -> slot
      lappend tiles [list $slot $inst]
    }
  }
  set tiles [lmap pair [lsort -integer -index 0 $tiles] { lindex $pair 1 }]
  if {[llength $tiles] != 8} {
    error "floorplan: expected eight rxeq_tile instances, found [llength $tiles]"
  }

  variable tile_master [[lindex $tiles 0] getMaster]
  variable tile_width [expr {[$tile_master getWidth] / double($dbu)}]
  variable tile_height [expr {[$tile_master getHeight] / double($dbu)}]

  proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
  }
  proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
  }

  # Place tiles from the east strip westwards. Snap tile 7 east, so that the strip is never wider than a row halo.
  variable tile_y [snap_up [expr {$core_y0 + $south_rows * $row}] $snap_y]
  variable tile_top [expr {$tile_y + $tile_height}]
  variable tile_x
  set x [snap_up [expr {$core_x1 - $east_strip - $tile_width}] $snap_x]
  for {set slot 7} {$slot >= 0} {incr slot -1} {
    set tile_x($slot) $x
    set x [snap_down [expr {$x - $channel - $tile_width}] $snap_x]
  }
  variable west_x1 [expr {$tile_x(0) - $channel}]
  variable east_x0 [expr {$tile_x(7) + $tile_width}]

  if {$tile_top > $core_y1 - 4 * $row} {
    error "floorplan: the core leaves fewer than four rows above the tiles"
  }
  if {$west_x1 - $core_x0 < 40} {
    error "floorplan: the west region is only [format %.1f [expr {$west_x1 - $core_x0}]] um wide"
  }
}
