# Routed top timed as the router's final report times it

set nldm $::env(PLATFORM_DIR)/lib/NLDM
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
# Ingredients that can be swapped for sign-off's one at a time
set libset [setting CORR_LIBSET flow]
set constraints [setting CORR_CONSTRAINTS flow]
puts "flow_timer: libraries $libset, constraints $constraints, parasitics [file tail $::env(CORR_SPEF)]"

# Libraries of both corners, or of one, in the flow's order or sign-off's
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners [setting CORR_CORNERS {slow fast}]
define_corners {*}$corners
set order [expr {$libset eq "signoff" ? {RVT LVT} : {LVT RVT}}]
foreach {corner kit view} {slow SS slow fast FF fast} {
  if {$corner ni $corners} {
    continue
  }
  foreach vt $order {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      if {$group ne "SEQ"} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$date.lib.gz
      } elseif {$libset eq "signoff"} {
        read_liberty -corner $corner $::env(CORR_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_$date.lib
      } else {
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_$date.lib
      }
    }
  }
  read_liberty -corner $corner $nldm/fakeregfile_64x64.lib
  read_liberty -corner $corner $nldm/fakeram_256x64.lib
  read_liberty -corner $corner $::env(CORR_TILE_VIEWS)/rxeq_tile_$view.lib
}
read_db $::env(CORR_DB)

proc read_parasitics {corners} {
  if {[setting CORR_SPEF_ONCE 0]} {
    read_spef $::env(CORR_SPEF)
  } else {
    foreach corner $corners {
      read_spef -corner $corner $::env(CORR_SPEF)
    }
  }
}

# Constraints as the flow wrote them, or the committed SDC read the way sign-off reads it. Its port
# budgets count from the mean clock arrival, so the parasitics must be in before it.
if {$constraints eq "signoff"} {
  read_parasitics $corners
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  set here [pwd]
  cd $root
  source constraints/rxeq_func.sdc
  cd $here
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(CORR_SDC)
}
source $root/flow/rxeq/wire_rc.tcl

# Parasitics into each corner, as the repair stage reads them
read_parasitics $corners

# Gates whose inputs carry one signal, timed as switching together (the router's default) or one by one
set_joint_inputs [setting CORR_JOINT_INPUTS 1]

set ::env(CORR_SCENES) $corners
source $root/scripts/compare_timers.tcl
