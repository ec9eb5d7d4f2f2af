# Clock group balance

source [file join [file dirname [info script]] report_stage.tcl]

namespace eval clock_balance {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable delay [[ord::get_db] findMaster $::env(TRUNK_DELAY)]
  variable roots {}

  # Find the group of a register's clock pin: the clock gate or the group root behind it
  proc group_of {iterm} {
    variable roots
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set name [$driver getName]
      if {[regexp {^clock_root_(\w+)$} $name -> group]} {
        dict set roots $group [$driver findITerm A]
        return $group
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        dict set roots $name [$driver findITerm CLK]
        return $name
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }

  # Mean late clock arrival of each group's registers, in ps
  proc group_means {pins} {
    set sums [dict create]
    set counts [dict create]
    foreach pin $pins {
      set group [group_of [sta::sta_to_db_pin $pin]]
      if {$group eq ""} {
        continue
      }
      dict incr counts $group
      dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + [get_property $pin arrival_max_rise]}]
    }
    dict map {group sum} $sums { expr {$sum / [dict get $counts $group]} }
  }

  # Put a delay cell in front of one clock input, beside its cell
  proc delay_before {name iterm} {
    variable block
    variable delay
    set box [[$iterm getInst] getBBox]
    set inst [odb::dbInst_create $block $delay $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_output]
    $output setSigType CLOCK
    [$inst findITerm A] connect [$iterm getNet]
    [$inst findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch 1
  }

  # Take out the delay cell in front of one clock input, if it has one
  proc remove_before {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set cell [$candidate getInst]
      }
    }
    if {![info exists cell] || ![string match clock_delay_* [$cell getName]]} {
      return 0
    }
    set input [[$cell findITerm A] getNet]
    set output [$iterm getNet]
    $iterm disconnect
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $iterm connect $input
    return 1
  }

  # Delay each group's root until the group is clocked the tiles' own insertion after the tile pins, a few
  # cells at a time and one back where it overshoots. A group that is late with no cell to take back delays
  # the trunk instead. The estimate is the stage's: placement or global_routing.
  proc balance {stage estimate} {
    variable block
    set tile_pins [stage::tile_pins]
    set registers [stage::register_pins]
    set goal $::env(TILE_INSERTION)
    set tolerance $::env(TRUNK_TOLERANCE)
    set trunk [[$block findInst clock_trunk_root] findITerm A]
    set added 0
    for {set step 0} {$step < 40} {incr step} {
      set tile_mean [stage::mean_arrival $tile_pins]
      set gaps [dict map {group mean} [group_means $registers] { expr {$mean - $tile_mean - $goal} }]
      set settled 1
      set late 0
      dict for {group gap} $gaps {
        if {abs($gap) < $tolerance} {
          continue
        }
        set settled 0
        set root [dict get $clock_balance::roots $group]
        if {$gap < 0} {
          for {set cell 0} {$cell < max(1, int(-$gap / 20))} {incr cell} {
            delay_before clock_delay_${stage}_${step}_${cell}_[incr added] $root
          }
        } elseif {![remove_before $root]} {
          set late 1
        }
      }
      if {$late} {
        delay_before clock_delay_${stage}_${step}_trunk_[incr added] $trunk
      }
      if {$settled} {
        break
      }
      estimate_parasitics -$estimate
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $gaps]] - [tcl::mathfunc::min {*}[dict values $gaps]]}]
    puts [format "clock: %d groups within %.1f ps of each other, %.1f to %.1f ps after the tile pins, %d cells added" \
      [dict size $gaps] $spread [expr {[tcl::mathfunc::min {*}[dict values $gaps]] + $goal}] \
      [expr {[tcl::mathfunc::max {*}[dict values $gaps]] + $goal}] $added]
  }
}
