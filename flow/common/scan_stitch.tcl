# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place roughly, so that the chains can follow the cells
set loose 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr loose
  }
}
if {$loose > 0} {
  puts "scan: placing $loose cells for the stitch"
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Walk a clock net back through gates and buffers to its port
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
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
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

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Sort the scan flops by the port of their clock
array set domain {}
array set source {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![info exists source($net)]} {
    set source($net) [clock_port $net]
  }
  lappend domain($source($net)) $inst
}

# Order each chain's flops in columns, up and down in turn, from west to east
set column [expr {round(2.0 * $dbu)}]
proc serpentine {insts column} {
  set placed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set strip [expr {int($x / $column)}]
    lappend placed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $placed]] { lindex $entry 2 }
}

# Join a pin to a net, making the net where there is none
proc join_net {iterm net name} {
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  $iterm connect $net
  return $net
}

# Stitch the chains of each clock, one band of rows each, the chain with the lowest ports lowest
foreach clock [lsort -unique [lmap chain $::env(SCAN_CHAINS) { lindex [split $chain :] 0 }]] {
  set chains {}
  foreach chain $::env(SCAN_CHAINS) {
    lassign [split $chain :] owner input output
    if {$owner eq $clock} {
      lappend chains [list [lindex [center [$block findBTerm $input]] 1] $input $output]
    }
  }
  set chains [lsort -real -index 0 $chains]
  if {![info exists domain($clock)]} {
    error "scan: no flops are clocked from $clock"
  }
  set flops [lmap inst $domain($clock) { list [lindex [center $inst] 1] $inst }]
  set flops [lmap entry [lsort -real -index 0 $flops] { lindex $entry 1 }]
  set share [expr {double([llength $flops]) / [llength $chains]}]
  set index 0
  foreach chain $chains {
    lassign $chain y input output
    set first [expr {round($index * $share)}]
    set last [expr {round(($index + 1) * $share) - 1}]
    set order [serpentine [lrange $flops $first $last] $column]

    # Feed the first flop from the scan input
    set in_port [$block findBTerm $input]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $input]
      $in_port connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set out [$inst findITerm QN]
      set net [join_net $out [$out getNet] "[$inst getName].scan_q"]
    }

    # Drive the scan output from the last flop, dropping the tie cell that held it
    set out_port [$block findBTerm $output]
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {![llength $loads]} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts "scan: $input to $output through [llength $order] flops on $clock"
    incr index
  }
  unset domain($clock)
}

foreach clock [array names domain] {
  puts "scan: [llength $domain($clock)] flops on '$clock' belong to no chain"
}
