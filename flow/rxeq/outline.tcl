# Top outline

source [file join [file dirname [info script]] sizes.tcl]

namespace eval floorplan {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  proc area_of {master} {
    variable dbu
    return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }

  # Add up the cells, the SRAMs and the growth of each flop into its scan twin
  set cells 0.0
  set cell_count 0
  set scan 0.0
  set srams 0.0
  set tile ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "rxeq_tile"} {
      set tile $master
    } elseif {[$master isBlock]} {
      set srams [expr {$srams + [area_of $master]}]
    } else {
      set cells [expr {$cells + [area_of $master]}]
      incr cell_count
      if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set scan [expr {$scan + [area_of $twin] - [area_of $master]}]
      }
    }
  }
  set placed [expr {($cells + $scan) * (1 + $::env(TOP_GROWTH) / 100.0)}]
  set tile_width [expr {[$tile getWidth] / double($dbu)}]
  set tile_height [expr {[$tile getHeight] / double($dbu)}]

  # Stack the south band, the tiles and the north band
  set core_height [expr {(ceil($tile_height / $row) + $south_rows + $north_rows + 1) * $row}]

  if {[info exists ::env(TOP_CORE_WIDTH)]} {
    # Take the frozen outline
    set core_width $::env(TOP_CORE_WIDTH)
  } else {
    # Widen the core until the top's cells and SRAMs fill the target share of the core less the tile outlines
    set free [expr {($placed + $srams) / $::env(TOP_UTILIZATION)}]
    set tiles [expr {8 * $tile_width * $tile_height}]
    set core_width [expr {ceil(($free + $tiles) / $core_height / $snap_x) * $snap_x}]
  }
  set west [expr {$core_width - 8 * $tile_width - 8 * $channel - $east_strip}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]

  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]

  puts [format "floorplan: %d cells, %.1f um2, %.1f um2 more as scan flops, %.1f um2 with %s%% growth" \
    $cell_count $cells $scan $placed $::env(TOP_GROWTH)]
  puts [format "floorplan: SRAMs %.1f um2, tile %.3f x %.3f um" $srams $tile_width $tile_height]
  puts [format "floorplan: core %.3f x %.3f um, west region %.1f um wide, aspect %.2f" \
    $core_width $core_height $west [expr {$die_width / $die_height}]]
  puts "floorplan: die $::env(DIE_AREA)"
}
