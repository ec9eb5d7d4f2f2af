# Clock trunk and repair behind the tree

source [file join [file dirname [info script]] clock_balance.tcl]

namespace eval trunk {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable buffer [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
  variable made {}

  # Place a new cell at x y (um) on the input net and return its output net. Name the net apart from the
  # cell, since a Verilog netlist keeps nets and cells in one name space.
  proc add {master name x y input} {
    variable block
    variable dbu
    variable made
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_output]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend made $inst
    return $output
  }

  proc center {object} {
    variable dbu
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }

  # Repeat a run along the trunk's row from x0 to x1, a buffer at most every pitch and the last one at x1
  proc run {name input x0 x1 y} {
    variable buffer
    set legs [expr {max(1, int(ceil(abs($x1 - $x0) / $::env(TRUNK_PITCH) - 1e-6)))}]
    set net $input
    for {set leg 1} {$leg <= $legs} {incr leg} {
      set net [add $buffer ${name}_$leg [expr {$x0 + $leg * ($x1 - $x0) / $legs}] $y $net]
    }
    return $net
  }

  # Split the trunk in halves down to the tile pins, each half repeated from the split to the middle of its
  # pins, so that every tile pin sits behind the same number of stages and the same length of wire
  proc branch {name input x pins y} {
    if {[llength $pins] == 1} {
      [lindex $pins 0 1] connect $input
      return
    }
    set half [expr {[llength $pins] / 2}]
    foreach side {0 1} part [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
      set target [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
      branch ${name}$side [run ${name}$side $input $x $target $y] $target $part $y
    }
  }

  # Sort the held pins into tile pins by x and SRAM pins
  set clock [$block findNet clk]
  set tiles {}
  set srams {}
  foreach held $::clock_held {
    lassign $held inst_name pin
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    if {[[$inst getMaster] getName] eq "rxeq_tile"} {
      lappend tiles [list [lindex [center $iterm] 0] $iterm]
    } else {
      lappend srams $iterm
    }
  }
  set tiles [lsort -real -index 0 $tiles]

  # Run the trunk along the band's lowest rows, repeated from the clk port to the middle of the tile row
  lassign [center [lindex [$clock getBTerms] 0]] port_x port_y
  set port_x [expr {$port_x + 2.0}]
  set band_y [expr {[[[[lindex $tiles 0 1] getInst] getBBox] yMax] / double($dbu) + 0.5}]
  set middle [expr {([lindex $tiles 3 0] + [lindex $tiles 4 0]) / 2}]
  set net [add $buffer clock_trunk_root $port_x $port_y $clock]

  # Feed the west group and the clock gates through a buffer of their own, so that the port drives two cells
  set trunk_input [[$block findInst clock_trunk_root] findITerm A]
  set west [add $buffer clock_trunk_west $port_x [expr {$port_y - 1.0}] $clock]
  set west_input [[$block findInst clock_trunk_west] findITerm A]
  foreach iterm [$clock getITerms] {
    if {[$iterm getIoType] eq "INPUT" && $iterm ne $trunk_input && $iterm ne $west_input} {
      $iterm disconnect
      $iterm connect $west
    }
  }

  branch clock_trunk_tile [run clock_trunk $net $port_x $middle $band_y] $middle $tiles $band_y
  puts "clock: trunk of [llength $made] buffers from the clk port to [llength $tiles] tile pins, one at most every $::env(TRUNK_PITCH) um"

  # Feed each band group from the trunk net of its tile. The west groups stay on the clk port.
  foreach group $::clock_roots {
    if {[regexp {^band(\d)$} $group -> slot]} {
      set input [[$block findInst clock_root_$group] findITerm A]
      $input disconnect
      $input connect [[lindex $tiles $slot 1] getNet]
    }
  }

  # Hang each SRAM on the nearest leaf of the west trees
  proc drives_registers {net} {
    foreach iterm [$net getITerms] {
      if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }
  foreach iterm $srams {
    lassign [center $iterm] x y
    set best ""
    set distance 1e9
    foreach inst [$block getInsts] {
      if {![string match clkbuf_*clock_west* [$inst getName]]} {
        continue
      }
      set leaf [[$inst findITerm Y] getNet]
      lassign [center $inst] bx by
      set d [expr {abs($bx - $x) + abs($by - $y)}]
      if {$d < $distance && [drives_registers $leaf]} {
        set distance $d
        set best $leaf
      }
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $distance]
  }

  # Time the tree with the placement's wires
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Bring every register group to the tiles' insertion after the tile pins
  clock_balance::balance cts placement

  foreach inst $made {
    $inst setDoNotTouch 1
  }
}

# Repair setup, then hold at both corners, against port budgets from the tree's mean arrival
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage::report cts
