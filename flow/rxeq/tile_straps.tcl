# The tiles' straps, on the routed layout

# The tiles keep the top grid's M7 over their lower and upper parts, where the bands' buses cross them, and
# take a grid of their own over their middle: the mid-height M6 pair and M7 pairs every 10.8 um (pdn.tcl,
# TILE_STRAPS). pdngen lays a macro grid over the whole tile, so the grid is built again with the tiles'
# straps, only their middle part is kept, and the routed grid's M7 and its cuts over the lower and upper
# parts are put back. The cells' rails and every strap off the tiles come out as before. The repair stage
# sources this first, and its detailed route moves the few signal wires that the new straps cross.
namespace eval tile_straps {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # The M6 pairs that bound each tile's middle, from the tile's origin: the outer edges of the pairs whose
  # first straps stand 22.68 and 76.68 um above it (pitch 10.8 um, offset 1.08 um, 0.288 um straps 0.096 um
  # apart in pdn.tcl). The middle runs over both pairs, the lower part up over the first and the upper part
  # down over the second, so that the M7 of each part lands on them.
  variable pairs {{22.536 23.208} {76.536 77.208}}

  proc find_tiles {} {
    variable block
    variable dbu
    variable pairs
    variable tiles {}
    lassign $pairs low high
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "rxeq_tile"} {
        continue
      }
      set box [$inst getBBox]
      set bounds {}
      foreach edge [list {*}$low {*}$high] {
        lappend bounds [expr {[$box yMin] + round($edge * $dbu)}]
      }
      lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$bounds]
    }
    if {[llength $tiles] == 0} {
      error "tile_straps: no tiles in the design"
    }
  }

  # The tile under a shape's centre, as {x0 y0 x1 y1 a b c d}, the last four the edges of the two pairs
  proc tile_under {box} {
    variable tiles
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach tile $tiles {
      lassign $tile x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return $tile
      }
    }
    return {}
  }

  proc via_of {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    return $via
  }

  # Whether a shape lies on M7 or is a cut that lands on it
  proc on_m7 {box} {
    if {[$box isVia]} {
      set via [via_of $box]
      return [expr {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
    }
    return [expr {[[$box getTechLayer] getName] eq "M7"}]
  }

  # The parts of an M7 shape over a tile to keep, as y ranges; a cut is kept whole or not at all
  proc parts {box tile keep} {
    lassign $tile x0 y0 x1 y1 a b c d
    set lower [list -1000000000 $b]
    set middle [list $a $d]
    set upper [list $c 1000000000]
    set ranges [expr {$keep eq "middle" ? [list $middle] : [list $lower $upper]}]
    set kept {}
    if {[$box isVia]} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach range $ranges {
        if {$y >= [lindex $range 0] && $y <= [lindex $range 1]} {
          return {whole}
        }
      }
      return {}
    }
    foreach range $ranges {
      set from [expr {max([$box yMin], [lindex $range 0])}]
      set to [expr {min([$box yMax], [lindex $range 1])}]
      if {$to > $from} {
        lappend kept [list $from $to]
      }
    }
    return $kept
  }

  # The M7 shapes and cuts over the tiles' parts, as records {net via name x y} and {net strap layer x0 y0 x1 y1}
  proc records {keep} {
    variable block
    set records {}
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          set tile [tile_under $box]
          if {$tile eq {} || ![on_m7 $box]} {
            continue
          }
          foreach range [parts $box $tile $keep] {
            if {[$box isVia]} {
              set via [via_of $box]
              set kind [expr {[$box getBlockVia] eq "NULL" ? "techvia" : "via"}]
              lappend records [list $name $kind [$via getName] {*}[$box getViaXY]]
            } else {
              lappend records [list $name strap [[$box getTechLayer] getName] [$box xMin] {*}$range [$box xMax]]
            }
          }
        }
      }
    }
    return $records
  }

  # Remove every M7 shape and cut over the tiles
  proc remove {} {
    variable block
    set count 0
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[tile_under $box] ne {} && [on_m7 $box]} {
            odb::dbSBox_destroy $box
            incr count
          }
        }
      }
    }
    return $count
  }

  proc add {records} {
    variable block
    set tech [ord::get_db_tech]
    set wires {}
    foreach record $records {
      lassign $record name kind what
      if {![dict exists $wires $name]} {
        dict set wires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
      }
      set swire [dict get $wires $name]
      switch $kind {
        strap {
          lassign [lrange $record 3 end] x0 y0 y1 x1
          odb::dbSBox_create $swire [$tech findLayer $what] $x0 $y0 $x1 $y1 STRIPE
        }
        via {
          set via [$block findVia $what]
          if {$via eq "NULL"} {
            error "tile_straps: via $what of the routed grid is gone"
          }
          odb::dbSBox_create $swire $via {*}[lrange $record 3 4] STRIPE
        }
        techvia {
          odb::dbSBox_create $swire [$tech findVia $what] {*}[lrange $record 3 4] STRIPE
        }
      }
    }
  }

  # The middle's records, with each M7 strap cut short of the outer parts' straps that it would touch, and
  # its cuts beyond the cut dropped. The tiles' M7 pairs and the top grid's stand at different pitches, so
  # over some tiles a strap of each meets the other over the M6 pair that both land on, some of them of
  # the other net.
  proc clear_of {middle outer} {
    variable dbu
    set margin [expr {round(0.2 * $dbu)}]
    set ranges {}
    set kept {}
    foreach record $middle {
      lassign $record net kind layer x0 y0 y1 x1
      if {$kind ne "strap"} {
        continue
      }
      foreach other $outer {
        lassign $other - okind - ox0 oy0 oy1 ox1
        if {$okind ne "strap" || $ox0 >= $x1 + $margin || $ox1 <= $x0 - $margin
            || $oy0 >= $y1 + $margin || $oy1 <= $y0 - $margin} {
          continue
        }
        if {$oy0 + $oy1 < $y0 + $y1} {
          set y0 [expr {max($y0, $oy1 + $margin)}]
        } else {
          set y1 [expr {min($y1, $oy0 - $margin)}]
        }
      }
      lappend ranges [list $net $x0 $x1 $y0 $y1]
      if {$y1 > $y0} {
        lappend kept [list $net strap $layer $x0 $y0 $y1 $x1]
      }
    }
    # A cut stays where its strap still runs
    foreach record $middle {
      lassign $record net kind name x y
      if {$kind eq "strap"} {
        continue
      }
      foreach range $ranges {
        lassign $range rnet x0 x1 y0 y1
        if {$rnet eq $net && $x >= $x0 && $x <= $x1} {
          if {$y >= $y0 && $y <= $y1} {
            lappend kept $record
          }
          break
        }
      }
    }
    return $kept
  }

  # Fail where an M7 strap over a tile comes within 0.1 um of one of the other net, closer than the grid's own
  # pairs (0.128 um)
  proc check_apart {} {
    variable block
    variable dbu
    set margin [expr {round(0.1 * $dbu)}]
    set straps {}
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [tile_under $box] ne {} && [on_m7 $box]} {
            lappend straps [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set close 0
    foreach a $straps {
      lassign $a net ax0 ay0 ax1 ay1
      if {$net ne "VDD"} {
        continue
      }
      foreach b $straps {
        lassign $b other bx0 by0 bx1 by1
        if {$other eq "VSS" && $bx0 < $ax1 + $margin && $bx1 > $ax0 - $margin
            && $by0 < $ay1 + $margin && $by1 > $ay0 - $margin} {
          if {[incr close] <= 5} {
            puts [format "tile_straps: VDD and VSS M7 within 0.1 um at (%.3f %.3f)" \
              [expr {max($ax0, $bx0) / double($dbu)}] [expr {max($ay0, $by0) / double($dbu)}]]
          }
        }
      }
    }
    if {$close} {
      error "tile_straps: $close pairs of VDD and VSS M7 straps over the tiles within 0.1 um"
    }
    puts "tile_straps: [llength $straps] M7 straps over the tiles, no two of VDD and VSS within 0.1 um"
  }

  proc clear {} {
    variable block
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
    }
  }

  # Build the grid again from a script with the tiles' straps, keeping their middle and the lower and upper
  # parts of the grid in the database
  proc rebuild {script} {
    find_tiles
    set outer [records outer]
    clear
    pdngen -reset
    set ::env(TILE_STRAPS) 1
    source $script
    pdngen
    set middle [clear_of [records middle] $outer]
    set removed [remove]
    add $outer
    add $middle
    check_apart
    puts "tile_straps: [llength $outer] M7 shapes kept over the tiles' lower and upper parts,\
      [llength $middle] over their middle, $removed of the tiles' grid removed"
  }
}

tile_straps::rebuild [file join [file dirname [info script]] pdn.tcl]
foreach name {VDD VSS} {
  check_power_grid -net $name
}
