# Routed top repairs

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Bar the cells that synthesis barred, since this stage's own script sets no list. Without it the repairs
# here took 38 of the platform's xp and x1p cells, and one INVxp67 drove its wire with 365 ps edges.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] extract.tcl]
source $::env(PRE_FINAL_REPORT_TCL)

namespace eval eco {
  variable block [ord::get_db_block]

  # Master, place and the net on each pin of every cell
  proc snapshot {} {
    variable block
    set state {}
    foreach inst [$block getInsts] {
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    return $state
  }

  # A cell's layout apart from its threshold voltage, which changes only the implant
  proc footprint {master} {
    regsub {_[A-Z]+$} $master {}
  }

  # Signal nets that lost or gained a pin since a snapshot, every net of a cell that was added, removed,
  # sized or moved included
  proc touched_nets {before} {
    variable block
    set after [snapshot]
    set names {}
    dict for {name state} $after {
      if {![dict exists $before $name]} {
        lappend names {*}[dict values [lindex $state 2]]
        continue
      }
      set old [dict get $before $name]
      if {[footprint [lindex $old 0]] ne [footprint [lindex $state 0]] || [lindex $old 1] ne [lindex $state 1]} {
        lappend names {*}[dict values [lindex $old 2]] {*}[dict values [lindex $state 2]]
        continue
      }
      dict for {pin net} [lindex $state 2] {
        set was [dict get [lindex $old 2] $pin]
        if {$was ne $net} {
          lappend names $was $net
        }
      }
    }
    dict for {name state} $before {
      if {![dict exists $after $name]} {
        lappend names {*}[dict values [lindex $state 2]]
      }
    }
    set nets {}
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    return $nets
  }

  # Clock buffers whose register clock pins see an edge slower than the aim at SS
  proc slow_leaves {aim} {
    set leaves {}
    foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
      if {[get_property $pin slew_max] * 1.0 <= $aim} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver]} {
        lappend leaves [get_full_name [get_property $driver instance]]
      }
    }
    lsort -unique $leaves
  }
}

# Time the routed layout on its extracted wires
extract_routed 5_4_eco_routed

# Take the constraints as sign-off reads them, once the extracted wires are read, so that the port budgets
# count from the mean clock arrival at the port registers as sign-off finds it. Read before the wires, the
# mean came from unloaded clock nets, and the soft-value outputs read 34 ps short where sign-off found them met.
proc signoff_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}
signoff_constraints
stage::report routed
set before [eco::snapshot]
global_route -start_incremental

# Size up the clock buffers whose leaves are slow at SS. Sign-off allows 60 ps at TT, about 77 ps at SS on
# these wires, and the tree builder's estimate left some leaves over it once routed.
set clock_slew 70
set leaves [eco::slow_leaves $clock_slew]
foreach name $leaves {
  set inst [$eco::block findInst $name]
  if {[[$inst getMaster] getName] ne "BUFx16f_ASAP7_75t_L"} {
    replace_cell $inst BUFx16f_ASAP7_75t_L
  }
}
puts "eco: [llength $leaves] clock buffers over $clock_slew ps at SS"

# Repair the edges that sign-off's extraction finds over the limit. The placement's estimate put long
# wires in the bands under it.
repair_design -slew_margin 5

# Repair setup by threshold voltage and size, with the sized cells placed again beside their old places,
# and hold with every other cell left where it stands. Left free, the repair moved cells along late paths
# and changed the clock tree. With the bands' buses split between the north and the south band, the
# router takes the changed cells' nets back in a few minutes.
set steady {-skip_cell_moves -skip_placing_again}

# Hold the crossings to mode shift's 300 ps of setup uncertainty, under which their one-period bound is
# tighter than in mode func
set_clock_uncertainty -setup 300 -from [get_clocks clk] -to [get_clocks hclk]
set_clock_uncertainty -setup 300 -from [get_clocks hclk] -to [get_clocks clk]
repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup,swap" -skip_last_gasp -skip_cell_moves

# Repair hold 5 ps past the edge, which covers what is left between this timer and sign-off's on the inputs
repair_timing -hold -hold_margin 5 -hold_missed_only -max_buffer_percent 2 {*}$steady

# Legalize only the new and changed cells, with every other cell locked where it stands
set locked {}
foreach inst [$eco::block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
      && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clear the wires of every net whose cells changed, then route them again
set changed [eco::touched_nets $before]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets routed again"
global_route -end_incremental
set all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)]
detailed_route {*}$all_args
source [file join [file dirname [info script]] post_drt.tcl]

# Time the result on its extracted wires
extract_routed 5_4_eco
signoff_constraints
stage::report eco
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
