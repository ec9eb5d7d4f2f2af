# Tile floorplan and scan check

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

# Utilization: standard cells, taps and buffers included, over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
set target [dict get $settings TILE_UTILIZATION]
verdict [expr {abs($utilization - $target) <= 1.0}] [format "utilization %.2f%% within a point of %s%%" $utilization $target]

# Pin sides
proc pin_box {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return $box
}
proc side {name} {
  set box [pin_box $name]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set sides {
  north {clk rst_n first_slot scan_en smp_valid smp_data* ref_cos* ref_sin* cup_row* cup_data* gat_sel gat_row* gat_data*}
  south {soft_valid soft_data*}
  west {west_valid* west_data* scan_in*}
  east {east_valid* east_data* scan_out*}
}
set placed 0
set astray {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0 || [side $name] ne $wanted} {
    lappend astray $name
  } else {
    incr placed
  }
}
verdict [expr {![llength $astray]}] "$placed signal pins on their edges ([llength $astray] astray: [lrange $astray 0 4])"

set clock [pin_box clk]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set offset [expr {abs(([$clock xMin] + [$clock xMax]) / 2.0 - $middle) / $dbu}]
verdict [expr {$offset <= 1.0}] [format "clk %.3f um from the middle of the north edge" $offset]

# West and east partners on one layer at one offset
set pairs 0
set apart {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match west_* $name] && ![string match scan_in* $name]} {
    continue
  }
  set partner [$block findBTerm [string map {west_ east_ scan_in scan_out} $name]]
  if {$partner eq "NULL"} {
    lappend apart $name
    continue
  }
  set here [lindex [$bterm getBPins] 0]
  set there [lindex [$partner getBPins] 0]
  set here_box [lindex [$here getBoxes] 0]
  set there_box [lindex [$there getBoxes] 0]
  if {[[$here_box getTechLayer] getName] ne [[$there_box getTechLayer] getName]
      || [$here_box yMin] != [$there_box yMin] || [$here_box yMax] != [$there_box yMax]} {
    lappend apart $name
  } else {
    incr pairs
  }
}
verdict [expr {$pairs > 0 && ![llength $apart]}] "$pairs west and east partners on one layer at one offset ([llength $apart] apart: [lrange $apart 0 4])"

# Routing layers M1 to M5, power pins included
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[regexp {^M(\d)$} $layer -> level] && $level > 5} {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [regexp {^M(\d)$} [$layer getName] -> level] && $level > 5} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
verdict [expr {$top_layer in {M2 M3 M4 M5} && ![llength $high]}] "routing up to $top_layer, pins and grid within M1 to M5 ([llength $high] above: [lrange $high 0 2])"

# Scan chains: each from scan_in[i] to scan_out[i], on one clock, covering every scan flop
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set plain [llength [lmap inst [$block getInsts] { expr {[string match DFFHQN* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
# Loads of a net, seen through the buffers and inverters that placement adds
proc reach {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[reach [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    }
  }
  return $found
}

set chains [dict get $settings SCAN_CHAINS]
set stitched 0
foreach chain $chains {
  lassign [split $chain :] clock input output
  set net [[$block findBTerm $input] getNet]
  set length 0
  set clocks {}
  set ends ""
  while {$net ne "NULL" && $ends eq "" && $length <= [llength $scan_flops]} {
    set next "NULL"
    foreach load [reach $net] {
      if {$load eq $output} {
        set ends $output
      } elseif {[string match _dbInst* $load] || [string match _* $load]} {
        lappend clocks [clock_port [[$load findITerm CLK] getNet]]
        set next [[$load findITerm QN] getNet]
        incr length
      }
    }
    set net $next
  }
  set clocks [lsort -unique $clocks]
  verdict [expr {$ends eq $output && $clocks eq [list $clock]}] "chain $input to $output through $length flops on [join $clocks {, }]"
  incr stitched $length
}
verdict [expr {[llength $chains] == 4}] "[llength $chains] chains"
verdict [expr {$stitched == [llength $scan_flops] && $plain == 0}] "$stitched of [llength $scan_flops] scan flops on the chains, $plain plain flops left"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
