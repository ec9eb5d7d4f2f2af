# Trial on the global-route overflow: spread the cells around each gcell over capacity, then reroute.
# Not part of the build. Run on a routed top database (DB) with the top's routing layers; it routes
# the whole design globally, then for up to three rounds pads the movable cells within MARGIN um of each
# gcell that the last report lists by PAD sites on each side, legalizes and reroutes the changed nets.
# Its result is in the record of the overflow (runs/route_overflow.rst).

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
source [file join [file dirname [info script]] .. flow rxeq fastroute.tcl]
set report $::env(OUT)/congestion_0.rpt
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $report

# Boxes of the gcells over capacity in a congestion report
proc overflow_boxes {report} {
  set boxes {}
  if {![file exists $report]} {
    return $boxes
  }
  set source [open $report]
  set text [read $source]
  close $source
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

for {set round 1} {$round <= 3} {incr round} {
  set boxes [overflow_boxes $report]
  puts "spread: round $round, [llength $boxes] gcells over capacity"
  if {![llength $boxes]} {
    break
  }
  set names {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set left [expr {round(($x0 - $::env(MARGIN)) * $dbu)}]
    set right [expr {round(($x1 + $::env(MARGIN)) * $dbu)}]
    set bottom [expr {round($y0 * $dbu)}]
    set top [expr {round($y1 * $dbu)}]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set bbox [$inst getBBox]
      if {[$bbox xMax] > $left && [$bbox xMin] < $right && [$bbox yMax] > $bottom && [$bbox yMin] < $top} {
        lappend names [$inst getName]
      }
    }
  }
  set cells [get_cells [lsort -unique $names]]
  puts "spread: round $round, padding [llength $cells] cells"
  global_route -start_incremental
  set_placement_padding -instances $cells -left $::env(PAD) -right $::env(PAD)
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  set report $::env(OUT)/congestion_$round.rpt
  global_route -end_incremental -congestion_report_file $report
}
