# Wrap lanes

# Repeat the lanes from tile 7's east edge to tile 0's west edge along the south band, which holds only the
# soft-value port buffers, and keep repair off them. The block's scan outputs from tile 7 take the same
# way to their port buffers on the west edge. Left to repair, each lane takes a repeater every 45 um
# through whichever band is nearer, and the north band has no tracks to spare.
namespace eval wrap {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable buffer [[ord::get_db] findMaster $::env(WRAP_BUFFER)]

  # Find tiles 0 and 7
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxeq_tile" && [regexp {(\d+)} [$inst getName] -> slot] && $slot in {0 7}} {
      set tile($slot) $inst
    }
  }
  set first [$tile(0) getBBox]
  set last [$tile(7) getBBox]

  # Collect the band's rows that run under the whole tile row, and the taps and fixed cells in them
  variable site [[[lindex [$block getRows] 0] getSite] getWidth]
  variable width [$buffer getWidth]
  variable rows {}
  variable taken {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$first yMin] && [$box xMin] < [$first xMin] + $width && [$box xMax] > [$last xMax] - $width} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  foreach inst [$block getInsts] {
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} || [string match TAPCELL* [[$inst getMaster] getName]]}]
    if {$fixed && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMax] <= [$first yMin]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Take the free site nearest x in a row of the band
  proc slot {row x} {
    variable taken
    variable site
    variable width
    lassign $row y x_min x_max
    set x [expr {$x_min + ($x - $x_min) / $site * $site}]
    set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    for {set step 0} {$step < 2000} {incr step} {
      set try [expr {$step % 2 ? $x + ($step + 1) / 2 * $site : $x - $step / 2 * $site}]
      if {$try < $x_min || $try + $width > $x_max} {
        continue
      }
      set clear 1
      foreach span $blocked {
        if {$try < [lindex $span 1] && $try + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend taken $y [list $try [expr {$try + $width}]]
        return [list $try $y]
      }
    }
    error "wrap: no room in the south band row at [expr {$y / 1000.0}] um"
  }

  # Space the repeaters evenly from the east end of the tile row to the west end
  set x0 [$last xMax]
  set x1 [$first xMin]
  set count [expr {int(ceil(($x0 - $x1) / ($::env(WRAP_SPACING) * $dbu))) + 1}]

  set lanes 0
  foreach iterm [$tile(7) getITerms] {
    if {![regexp {^(east_(data|valid)|scan_out)} [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set loads [lmap load [$net getITerms] { expr {$load eq $iterm ? [continue] : $load} }]
    set ports [$net getBTerms]
    set port_buffer 0
    if {[llength $loads] == 1 && [set output [[[lindex $loads 0] getInst] findITerm Y]] ne "NULL"} {
      set port_buffer [expr {[$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 1}]
    }
    if {[llength $loads] == 1 && [llength $ports] == 0 && ([[lindex $loads 0] getInst] eq $tile(0) || $port_buffer)} {
      set load [lindex $loads 0]
    } elseif {[llength $loads] == 0 && [llength $ports] == 1} {
      set load [lindex $ports 0]
      set port_buffer 1
    } else {
      continue
    }
    $load disconnect
    set held [list $net]
    for {set k 0} {$k < $count} {incr k} {
      set name wrap_lane${lanes}_$k
      set inst [odb::dbInst_create $block $buffer $name]
      set row [lindex $rows [expr {$lanes % [llength $rows]}]]
      $inst setOrient [lindex $row 3]
      $inst setLocation {*}[slot $row [expr {round($x0 - $k * ($x0 - $x1) / double($count - 1))}]]
      $inst setPlacementStatus FIRM
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_output]
      [$inst findITerm Y] connect $net
      lappend held $inst $net
    }
    $load connect $net

    # Leave the last leg of a scan output to repair, which buffers it up the west region to its port
    if {$port_buffer} {
      set held [lrange $held 0 end-1]
    }
    foreach object $held {
      $object setDoNotTouch 1
    }
    incr lanes
  }

  puts "wrap: $lanes lanes from tile 7 to tile 0 and the scan outputs, each with $count repeaters along the south band"
}
