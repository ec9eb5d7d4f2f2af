# Detailed route again

# Route the nets that the router left with violations again, up to four times, and leave the count of
# violations that remain in route_left. Where few are left, the nets are routed from fresh wires and around
# the others: the first route ends with some 60 shorts on M7 where the buses drop to tile 1's pins. Where
# more than 100 nets are in them, a pass goes on from the wires as they are, since clearing them all lets the
# violations spread; clearing 487 nets before counting them once left them open.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

proc route_violations {report} {
  if {![file exists $report]} {
    error "route: no report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count [llength [regexp -all -inline {violation type:} $text]]
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  list $count [lsort -unique $names]
}

for {set pass 1} {1} {incr pass} {
  lassign [route_violations $report] route_left names
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  if {!$route_left || $pass > 4} {
    puts "route: $route_left violations on [llength $nets] signal nets left after pass [expr {$pass - 1}]"
    break
  }
  if {[llength $nets] > 100} {
    puts "route: pass $pass goes on from the wires of [llength $nets] nets with violations"
  } else {
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route: pass $pass routes [llength $nets] nets with violations again"
  }
  detailed_route {*}$::all_args
}
