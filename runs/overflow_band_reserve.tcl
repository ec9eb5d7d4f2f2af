# Probe on the global-route overflow: take a further share of the bands' capacity on the given layers and
# route the whole design globally again, to see whether the bands' wires can move over the tiles.
# Not part of the build. Run on a routed top database (DB), with LAYERS, the share ADJ and the report OUT.
# Its result is in the record of the overflow (runs/route_overflow.rst).

read_db $::env(DB)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
source [file join [file dirname [info script]] .. flow rxeq fastroute.tcl]

# The north band's rows and the south band's, east of the west region
foreach layer $::env(LAYERS) {
  set_global_routing_region_adjustment {80.0 103.41 564.0 110.43} -layer $layer -adjustment $::env(ADJ)
  set_global_routing_region_adjustment {80.0 0.0 564.0 1.62} -layer $layer -adjustment $::env(ADJ)
}
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $::env(OUT)
