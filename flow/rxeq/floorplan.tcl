# Top floorplan

source [file join [file dirname [info script]] geometry.tcl]

namespace eval floorplan {
  # Move an instance so that its outline starts at x y, whatever its orientation.
  proc place_at {inst x y orient} {
    variable dbu
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-28s %-18s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
  }

  proc keep_out {x0 y0 x1 y1} {
    variable block
    variable dbu
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    puts [format "floorplan: no cells in %8.3f %8.3f %8.3f %8.3f" $x0 $y0 $x1 $y1]
  }

  proc instances_of {name} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $name} {
        lappend found [list [$inst getName] $inst]
      }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
  }

  # Guide a group of instances into a region for global placement, which releases it afterwards.
  proc hold_in {name instances x0 y0 x1 y1} {
    variable block
    variable dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
      $group addInst $inst
    }
    puts [format "floorplan: %4d cells of %-14s in %8.3f %8.3f %8.3f %8.3f" [llength $instances] $name $x0 $y0 $x1 $y1]
  }

  # Tiles in slot order, all R0
  foreach slot {0 1 2 3 4 5 6 7} {
    place_at [lindex $tiles $slot] $tile_x($slot) $tile_y R0
  }

  # Stack the capture SRAMs beside the AHB slave, flush with the core's north and south edges.
  # Mirror them so that their pins face east, to the capture and update logic.
  set capture [instances_of fakeram_256x64]
  set capture_x [snap_up [expr {$core_x0 + $ahb_width}] $snap_x]
  set capture_height [expr {[[[lindex $capture 0] getMaster] getHeight] / double($dbu)}]
  place_at [lindex $capture 0] $capture_x [snap_down [expr {$core_y1 - $capture_height}] $snap_y] MY
  place_at [lindex $capture 1] $capture_x [snap_up $core_y0 $snap_y] MY

  # Stack the delay SRAMs against tile 0's channel from the south edge, pins facing west to the tone path,
  # a row apart, since their M4 pins and blockages break the spacing rule where two of them abut.
  # Their halo meets the channel's, so that no sliver of row is left between them.
  # The rows above them stay free for the buses that turn from the west region into the north band.
  set delay [instances_of fakeregfile_64x64]
  set delay_width [expr {[[[lindex $delay 0] getMaster] getWidth] / double($dbu)}]
  set delay_height [expr {[[[lindex $delay 0] getMaster] getHeight] / double($dbu)}]
  set delay_x [snap_up [expr {$west_x1 - $channel - $delay_width}] $snap_x]
  set y [snap_up $core_y0 $snap_y]
  foreach inst $delay {
    place_at $inst $delay_x $y R0
    set y [snap_up [expr {$y + $delay_height + $row}] $snap_y]
  }

  # Keep cells out of the channels and the east strip
  keep_out $west_x1 $tile_y $tile_x(0) $tile_top
  foreach slot {1 2 3 4 5 6 7} {
    keep_out [expr {$tile_x([expr {$slot - 1}]) + $tile_width}] $tile_y $tile_x($slot) $tile_top
  }
  keep_out $east_x0 $tile_y $core_x1 $tile_top

  # Find the gather chain's gates by the kept links they drive, each beside its own tile
  set chain_slot [dict create]
  foreach net [$block getNets] {
    if {![regexp {^u_transport/chain\[(\d)\]\[\d+\]$} [string map {\\ ""} [$net getName]] -> slot]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        dict set chain_slot [[$iterm getInst] getName] $slot
      }
    }
  }

  # Size every link to drive its tile-long hop, and keep repair off the chain. Left free, repair cut the
  # hops with repeaters in the band over tiles 1 and 2, where the band has no tracks to spare.
  set link_master [[ord::get_db] findMaster OR2x6_ASAP7_75t_L]
  dict for {name slot} $chain_slot {
    set gate [$block findInst $name]
    $gate swapMaster $link_master
    $gate setDoNotTouch 1
  }
  puts "floorplan: [dict size $chain_slot] gather links sized to OR2x6 and kept from repair"

  # Sort the cells: the west region's units, and in the north band the sample port and middle registers
  set west {}
  set ports {}
  set slot_middle {}
  set south_gather {}
  set slot_south {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
      continue
    }
    if {[dict exists $chain_slot [$inst getName]]} {
      dict lappend slot_middle [dict get $chain_slot [$inst getName]] $inst
      continue
    }
    if {[regexp {^u_(tone|update|capture|cfg|ahb|delay|reset)/} $name] || [regexp {^u_(inport/in_|transport/gat_west)} $name]} {
      lappend west $inst
      continue
    }
    if {![regexp {^(DFF|SDF)} [$master getName]]} {
      continue
    }
    if {[regexp {^u_inport/port_data\[(\d+)\]} $name -> bit]} {
      dict lappend ports [expr {$bit / 24}] $inst
    } elseif {[string match u_inport/port_valid* $name]} {
      dict lappend ports 0 $inst
    } elseif {[regexp {^u_inport/middle_data\[(\d+)\]} $name -> bit]} {
      dict lappend slot_south [expr {$bit / 24}] $inst
    } elseif {[regexp {^u_transport/east_data\[(\d+)\]} $name -> bit]} {
      dict lappend slot_middle [expr {$bit / 24}] $inst
    } elseif {[regexp {^u_transport/cup_data\[(\d+)\]} $name -> bit]} {
      dict lappend slot_middle [expr {1 + $bit % 3}] $inst
    } elseif {[regexp {^u_transport/cup} $name]} {
      dict lappend slot_middle 1 $inst
    } elseif {[string match u_transport/gat_east* $name]} {
      lappend south_gather $inst
    } elseif {[regexp {^u_transport/(east_cos|east_sin)} $name]} {
      dict lappend slot_middle 1 $inst
    } elseif {[string match u_inport/middle_* $name] || [string match u_transport/* $name]} {
      dict lappend slot_middle 0 $inst
    }
  }

  # Keep the west region's units out of the bands, which global placement would spill them into
  hold_in west_region $west $core_x0 $core_y0 $west_x1 $core_y1

  # Hold each slot's port registers in the band's top rows over its tile, under their pins
  set port_y0 [expr {$core_y1 - $port_rows * $row}]
  dict for {slot instances} $ports {
    hold_in port_slot$slot $instances $tile_x($slot) $port_y0 [expr {$tile_x($slot) + $tile_width}] $core_y1
  }

  # Hold each slot's transport registers and gather gates over its own tile. Spread the broadcast registers
  # over tiles 1 to 3, and hold the reference over tile 1 and the other shared ones (valid, request) over
  # tile 0. The west half of the gather ends in its register in the west region beside the engine. All of
  # the middle registers together over tiles 3 and 4 made every bus between the west region and the tiles
  # cross tiles 0 to 3 twice, 1,400 wires in all, which the band and the M6 over the tiles could not hold.
  set middle_y0 [expr {$tile_top + $row}]
  dict for {slot instances} $slot_middle {
    hold_in middle_slot$slot $instances $tile_x($slot) $middle_y0 [expr {$tile_x($slot) + $tile_width}] $port_y0
  }

  # Hold each slot's westward middle register in the upper half of the south band under its tile, and the
  # east half's gather register in the lower half under tiles 3 and 4, so that both buses run west under
  # the tiles. In the north band they overflowed global routing by 2,000 to 8,000 tracks where the band
  # meets tiles 1 and 2. Half of the south band stays free of regions for the cells that belong to none.
  set south_y [expr {$core_y0 + 3 * $row}]
  dict for {slot instances} $slot_south {
    hold_in south_slot$slot $instances $tile_x($slot) $south_y [expr {$tile_x($slot) + $tile_width}] $tile_y
  }
  hold_in south_gather $south_gather $tile_x(3) $core_y0 [expr {$tile_x(4) + $tile_width}] $south_y
}
