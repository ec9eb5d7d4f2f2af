# Tile outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Add up the netlist and what scan will add to it
set cells 0.0
set scan 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cells [expr {$cells + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan [expr {$scan + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}

set tap [$db findMaster $::env(TAP_CELL_NAME)]
set site [$tap getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area [master_area $tap]
set margin $::env(TILE_MARGIN)

if {[info exists ::env(TILE_CORE)]} {
  # Take the frozen outline
  lassign $::env(TILE_CORE) width height
} else {
  # Size the core for the target utilization at the given aspect, taps and repair buffers included
  set need [expr {($cells + $scan) * (1 + $::env(TILE_GROWTH) / 100.0)}]
  for {set pass 0} {$pass < 2} {incr pass} {
    set core [expr {$need / ($::env(TILE_UTILIZATION) / 100.0)}]
    set width [expr {sqrt($core / $::env(TILE_ASPECT))}]
    set height [expr {$width * $::env(TILE_ASPECT)}]
    set taps [expr {round($height / $row_height) * (2 + floor($width / 25.0))}]
    set need [expr {($cells + $scan + $taps * $tap_area) * (1 + $::env(TILE_GROWTH) / 100.0)}]
  }
  set width [expr {round($width / $site_width / 4) * 4 * $site_width}]
  set height [expr {round($height / $row_height / 2) * 2 * $row_height}]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

puts [format "floorplan: %d instances, %.1f um2, %d flops adding %.1f um2 of scan" \
  [llength [$block getInsts]] $cells $flops $scan]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% of it before taps and repair" \
  $width $height [expr {100 * ($cells + $scan) / ($width * $height)}]]
puts "floorplan: die $::env(DIE_AREA)"
