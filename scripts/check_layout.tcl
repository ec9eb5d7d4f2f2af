# Constraint and layout checks

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "check: ok    $text"
  } else {
    puts "check: FAIL  $text"
    incr ::failures
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Note each query of the constraints that finds nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::found_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::found_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $unmatched {
  puts "check: matches nothing: $query"
}
verdict [expr {![llength $unmatched]}] "every constraint matches an object ([llength $unmatched] do not)"

# Unconstrained endpoints and other gaps
with_output_to_variable gaps { check_setup -verbose }
set gaps [string trim $gaps]
if {$gaps ne ""} {
  puts $gaps
}
verdict [expr {$gaps eq ""}] "no unconstrained endpoint, unclocked register or missing port delay"

# Supply pins of every cell on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$open < 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
      }
      incr open
    }
  }
}
verdict [expr {$open == 0}] "every supply pin connected ($open open)"

set grid 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] && [llength [$net getBTerms]]} {
    incr grid
  }
}
verdict [expr {$grid >= 2}] "power and ground have a grid and pins ($grid supply nets do)"

# Macros placed, inside the core and apart
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set bad 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] || !$inside} {
    puts "check: macro [$inst getName] is [$inst getPlacementStatus], [expr {$inside ? {inside} : {outside}}] the core"
    incr bad
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr bad
    }
  }
}
verdict [expr {$bad == 0}] "[llength $macros] macros fixed, inside the core and apart"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
