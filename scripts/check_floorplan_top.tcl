# Top floorplan check

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "check: ok    $text"
  } else {
    puts "check: FAIL  $text"
    incr ::failures
  }
}

# Read the flow's settings from its config.mk
set settings [dict create]
foreach line [split [read [open $::env(CHECK_CONFIG)]] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Sort the instances
set tiles {}
set capture {}
set delay {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    rxeq_tile {
      regexp {(\d+)} [$inst getName] -> slot
      lappend tiles [list $slot $inst]
    }
    fakeram_256x64 {
      lappend capture $inst
    }
    fakeregfile_64x64 {
      lappend delay $inst
    }
    default {
      if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        lappend cells $inst
      }
    }
  }
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] { lindex $pair 1 }]
verdict [expr {[llength $tiles] == 8 && [llength $capture] == 2 && [llength $delay] == 3}] \
  "[llength $tiles] tiles, [llength $capture] capture SRAMs and [llength $delay] delay SRAMs"

# Utilization: the top's cells, taps and buffers included, and the five SRAMs over the core less the tiles
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [area_of [$inst getMaster]]}]
}
set sram_area 0.0
foreach inst [concat $capture $delay] {
  set sram_area [expr {$sram_area + [area_of [$inst getMaster]]}]
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free [expr {$core_area - 8 * $tile_width * $tile_height}]
set utilization [expr {100 * ($cell_area + $sram_area) / $free}]
set target [expr {100 * [dict get $settings TOP_UTILIZATION]}]
verdict [expr {abs($utilization - $target) <= 2.0}] [format \
  "utilization %.2f%% within two points of %.0f%% (%d cells of %.1f um2, SRAMs %.1f um2, %.1f um2 free of tiles)" \
  $utilization $target [llength $cells] $cell_area $sram_area $free]

set aspect [expr {[$die dx] / double([$die dy])}]
verdict [expr {$aspect >= 4.5 && $aspect <= 6.0}] [format "outline %.3f x %.3f um, aspect %.2f" \
  [um [$die dx]] [um [$die dy]] $aspect]

# Tiles in slot order from west to east, all R0, with channels of 1 to 2 um
set order_ok 1
set widths {}
set previous ""
foreach tile $tiles {
  if {[$tile getOrient] ne "R0"} {
    set order_ok 0
  }
  if {$previous ne ""} {
    set gap [um [expr {[[$tile getBBox] xMin] - [[$previous getBBox] xMax]}]]
    lappend widths [format %.3f $gap]
    if {$gap < 1.0 || $gap > 2.0} {
      set order_ok 0
    }
  }
  set previous $tile
}
verdict $order_ok "tiles 0 to 7 west to east in R0, channels [lsort -unique $widths] um"

# Keep-outs: no cell in a channel, in the east strip or over a tile
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
set keep_outs {}
set previous ""
foreach tile $tiles {
  set box [$tile getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$previous ne ""} {
    lappend keep_outs [list [[$previous getBBox] xMax] [$box yMin] [$box xMin] [$box yMax]]
  }
  set previous $tile
}
set last [[lindex $tiles end] getBBox]
lappend keep_outs [list [$last xMax] [$last yMin] [$core xMax] [$last yMax]]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    if {[overlaps $box {*}$keep_out]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {![llength $intruders]}] \
  "channels, east strip and tiles free of cells ([llength $intruders] inside: [lrange $intruders 0 4])"

# SRAM orientation: capture pins east to the logic beside them, delay pins west to the tone path
set turned {}
foreach inst $capture {
  if {[$inst getOrient] ne "MY"} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
foreach inst $delay {
  if {[$inst getOrient] ne "R0"} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
set west_edge [[lindex $tiles 0] getBBox]
foreach inst [concat $capture $delay] {
  if {[[$inst getBBox] xMax] > [$west_edge xMin]} {
    lappend turned "[$inst getName] east of the west region"
  }
}
verdict [expr {![llength $turned]}] "capture SRAMs in MY and delay SRAMs in R0, in the west region ([lrange $turned 0 2])"

# Pin sides, samples over and soft values under the tile of their slot
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set placed 0
set astray {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend astray $name
    continue
  }
  set edge [side $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^(smp|soft)_data\[(\d+)\]$} $name -> kind bit] || [regexp {^(smp|soft)_valid$} $name -> kind]} {
    set slot [expr {[info exists bit] ? $bit / 24 : 0}]
    unset -nocomplain bit
    set span [[lindex $tiles $slot] getBBox]
    set wanted [expr {$kind eq "smp" ? "north" : "south"}]
    set ok [expr {$edge eq $wanted && $x >= [$span xMin] && $x <= [$span xMax]}]
  } else {
    set ok [expr {$edge eq "west"}]
  }
  if {$ok} {
    incr placed
  } else {
    lappend astray "$name $edge"
  }
}
verdict [expr {![llength $astray]}] \
  "$placed signal pins on their edges, slots over and under their tiles ([llength $astray] astray: [lrange $astray 0 4])"

# Routing layers: signals up to M7, M8 and M9 for the grid alone
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[regexp {^M(\d)$} [[$box getTechLayer] getName] -> level] && $level > 7} {
        lappend high "[$bterm getName] on M$level"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    lappend high "[$net getName] has special wiring"
  }
}
set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict set grid_layers [$layer getName] 1
      }
    }
  }
}
verdict [expr {$top_layer eq "M7" && ![llength $high] && [dict exists $grid_layers M9]}] \
  "signals up to $top_layer, grid on [lsort [dict keys $grid_layers]] ([llength $high] above: [lrange $high 0 2])"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
