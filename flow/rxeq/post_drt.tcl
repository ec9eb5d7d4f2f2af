# Detailed route again

# Route the nets that the router left with violations again, from fresh wires and around the others, up
# to four times. The first route ends with some 60 shorts on M7 where the buses drop to tile 1's pins.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set pass 1} {$pass <= 4} {incr pass} {
  set names {}
  if {[file exists $report]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} [read [open $report]]] {
      lappend names $name
    }
  }
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  # Stop where many nets are left, since clearing them all lets the violations spread
  if {!$cleared || $cleared > 100} {
    puts "route: $cleared nets with violations left after pass [expr {$pass - 1}]"
    break
  }
  puts "route: pass $pass routes $cleared nets with violations again"
  detailed_route {*}$::all_args
}
