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
    set kept [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    [$iterm getInst] setDoNotTouch $kept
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
    set kept [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $iterm connect $input
    [$iterm getInst] setDoNotTouch $kept
    return 1
  }

  # Name of the first clock cell ahead of an input, past any delay cells
  proc source_of {iterm} {
    while 1 {
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} {
        return [expr {$driver eq "" ? "" : [$driver getName]}]
      }
      set iterm [$driver findITerm A]
    }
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
    set west [[$block findInst clock_trunk_west] findITerm A]
    set added 0
    for {set step 0} {$step < 40} {incr step} {
      set tile_mean [stage::mean_arrival $tile_pins]
      set gaps [dict map {group mean} [group_means $registers] { expr {$mean - $tile_mean - $goal} }]

      # Delay the west port buffer by what every group behind it lacks, so that those groups share their
      # delay cells. Chains of their own left 350 ps of clock path apart, and the 5% derate on it took 45 ps
      # from paths between groups.
      set lacking {}
      dict for {group gap} $gaps {
        if {[source_of [dict get $clock_balance::roots $group]] eq "clock_trunk_west"} {
          lappend lacking [expr {-$gap}]
        }
      }
      if {[llength $lacking] && [tcl::mathfunc::min {*}$lacking] > 30} {
        for {set cell 0} {$cell < int([tcl::mathfunc::min {*}$lacking] / 30)} {incr cell} {
          delay_before clock_delay_${stage}_${step}_west_[incr added] $west
        }
        estimate_parasitics -$estimate
        continue
      }
      set settled 1
      set late 0
      dict for {group gap} $gaps {
        if {abs($gap) < $tolerance} {
          continue
        }
        set settled 0
        set root [dict get $clock_balance::roots $group]
        if {$gap < 0} {
          for {set cell 0} {$cell < max(1, int(-$gap / 30))} {incr cell} {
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
