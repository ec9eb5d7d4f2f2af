# Second detailed route

# Route the nets that the router left with violations once more, from fresh wires and around the others.
# The first route ends with a few dozen markers where the buses drop to tile 1's pins.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set names {}
if {[file exists $report]} {
  foreach {match name} [regexp -all -inline {net:(\S+)} [read [open $report]]] {
    lappend names $name
  }
}
set block [ord::get_db_block]
set cleared 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "route: $cleared nets with violations routed again"
if {$cleared} {
  detailed_route {*}$::all_args
}
