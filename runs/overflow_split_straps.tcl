# Probe on the global-route overflow: move the top grid's VSS M5 straps in the bands, with their via stacks
# and landing pads, by SHIFT um east, so that each strap column holds one net's stacks instead of a pair's,
# and route the whole design globally on the same placement. SHIFT = 0 routes the unchanged grid. With
# NETS = "VDD VSS" and SHIFT = none, both nets' shapes are only removed, to see what the stacks cost.
# Not part of the build. Run on a routed top database (DB), with the report OUT.
# Its result is in the record of the overflow (runs/route_overflow.rst).

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rebuild [expr {$::env(SHIFT) ne "none"}]
set shift [expr {$rebuild ? round($::env(SHIFT) * $dbu) : 0}]
set names [expr {[info exists ::env(NETS)] ? $::env(NETS) : "VSS"}]

# The north band's rows and the south band's, east of the west region, in database units
set bands [list [list 80000 103000 564408 110430] [list 80000 0 564408 2160]]

# Shapes of each net no wider than a strap, inside a band: the M5 straps, their M3 and M4 pads and their vias
foreach name $names {
  set net [$block findNet $name]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] - [$box xMin] > 200} {
        continue
      }
      set inside 0
      foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      if {![$box isVia] && [lsearch {M3 M4 M5} [[$box getTechLayer] getName]] < 0} {
        continue
      }
      lappend shapes $box
    }
  }

  # Record them, remove them, and build them again shifted in a special wire of their own
  set rects {}
  set vias {}
  foreach box $shapes {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lappend vias [list $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      lappend rects [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $shapes {
    odb::dbSBox_destroy $box
  }
  if {!$rebuild} {
    puts "split: removed [llength $rects] wires and [llength $vias] vias of $name"
    continue
  }
  set moved [odb::dbSWire_create $net ROUTED]
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    odb::dbSBox_create $moved $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 STRIPE
  }
  foreach via $vias {
    lassign $via master x y
    odb::dbSBox_create $moved $master [expr {$x + $shift}] $y STRIPE
  }
  puts "split: moved [llength $rects] wires and [llength $vias] vias of $name by $::env(SHIFT) um"
}

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
source [file join [file dirname [info script]] .. flow rxeq fastroute.tcl]
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $::env(OUT)
