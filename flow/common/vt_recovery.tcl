# Threshold voltage recovery

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set top [info exists ::env(EXTRACT_SCRIPT)]
if {$top} {
  source $::env(DESIGN_DIR)/extract.tcl
} else {
  define_process_corner -ext_model_index 0 X
}

namespace eval vt {
  variable block [ord::get_db_block]
  variable margin 15.0

  # Setup is judged in mode func, with scan_en held at 0 as sign-off and the flat timing hold it there: the
  # layout's constraints leave scan_en free, and the timer then leaves out the delay of adder inputs that
  # switch together, which it adds under the case analysis (a CORDIC path of bfe8b80 read 23.5 ps later
  # in mode func). Mode shift's clock of 10 ns leaves its setup out of reach of any swap. Hold is judged in
  # both: with scan_en free the shift paths into the scan inputs count too.
  proc mode {name} {
    if {$name eq "func"} {
      set_case_analysis 0 [get_ports scan_en]
    } else {
      unset_case_analysis [get_ports scan_en]
    }
  }

  # Time the layout on its extracted wires as the level's final report does, with the rows filled for the
  # extraction alone. The fill stage chooses each filler's threshold voltage from its neighbours, and the
  # couplings change with it: the tile's worst path read 0.5 ps less once filled. The top extracts in a
  # session of its own and reads its constraints again after the wires, so that the port budgets count
  # from the clock's mean arrival as sign-off finds it.
  proc extract {} {
    variable block
    set cells [llength [$block getInsts]]
    filler_placement $::env(FILL_CELLS)
    if {$::top} {
      extract_routed 5_5_vt
      set ::clock_tree_built 1
      read_sdc $::env(TOP_SDC)
      set_propagated_clock [all_clocks]

      # Hold the crossings to mode shift's 300 ps of setup uncertainty, as the top's repairs do, since
      # their one-period bound is tighter there than in mode func
      set_clock_uncertainty -setup 300 -from [get_clocks clk] -to [get_clocks hclk]
      set_clock_uncertainty -setup 300 -from [get_clocks hclk] -to [get_clocks clk]
    } else {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $::env(RESULTS_DIR)/5_5_vt.spef
      foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_5_vt.spef
      }
    }
    remove_fillers
    if {[llength [$block getInsts]] != $cells} {
      error "vt: [llength [$block getInsts]] cells once the fill was taken out, $cells before it"
    }
  }

  # Worst setup slack of any path through a cell, empty where no constrained path passes it
  proc worst_through {inst} {
    set worst ""
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    return $worst
  }

  # Setup and hold at both corners and the count of pins over their slew and load limits
  proc figures {} {
    dict create \
      setup_slow [worst_slack -max -scene slow] setup_fast [worst_slack -max -scene fast] \
      hold_slow [worst_slack -min -scene slow] hold_fast [worst_slack -min -scene fast] \
      slews [sta::max_slew_violation_count] loads [sta::max_capacitance_violation_count]
  }

  # Leakage at SS from the power report, in uW, under the default switching activity
  proc leakage {} {
    with_output_to_variable report { report_power -corner slow }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $report -> watts]} {
      error "vt: no total in the power report"
    }
    expr {$watts * 1e6}
  }

  proc shares {} {
    variable block
    set count [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]
          && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
        dict incr count $flavor
      }
    }
    return $count
  }

  proc summary {when} {
    set now [figures]
    set count [shares]
    set cells [expr {max(1, [dict get $count L] + [dict get $count R] + [dict get $count SL])}]
    puts [format "vt: %s: setup %.1f ps at SS, %.1f ps at FF, hold %.1f ps at SS, %.1f ps at FF,\
      %d slew and %d load violations" $when [dict get $now setup_slow] [dict get $now setup_fast] \
      [dict get $now hold_slow] [dict get $now hold_fast] [dict get $now slews] [dict get $now loads]]
    puts [format "vt: %s: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d of %d cells, leakage %.2f uW at SS" \
      $when [dict get $count L] [expr {100.0 * [dict get $count L] / $cells}] \
      [dict get $count R] [expr {100.0 * [dict get $count R] / $cells}] [dict get $count SL] $cells [leakage]]
    return $now
  }

  # Whether the layout still meets the limits that the swaps must keep
  proc holds_limits {floor} {
    set now [figures]
    foreach key {setup_slow setup_fast hold_slow hold_fast} {
      if {[dict get $now $key] < [dict get $floor $key]} {
        return 0
      }
    }
    expr {[dict get $now slews] <= [dict get $floor slews] && [dict get $now loads] <= [dict get $floor loads]}
  }

  # Names of the cells on a path from an input port or to an output port, the registers that end the paths
  # among them. The walk goes through the layout's nets cell by cell and stops at registers; the ports named
  # in skip, and clock and supply nets, start no walk.
  proc port_cones {skip} {
    variable block
    set cells [dict create]
    set seen [dict create]
    set back {}
    set forth {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getName] in $skip || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} {
        continue
      }
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend back $net
      } elseif {[$bterm getIoType] eq "INPUT"} {
        lappend forth $net
      }
    }
    # Back from the outputs to the registers that launch their paths
    while {[llength $back]} {
      set net [lindex $back end]
      set back [lrange $back 0 end-1]
      if {[dict exists $seen b[$net getId]]} {
        continue
      }
      dict set seen b[$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        dict set cells [$inst getName] 1
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        foreach pin [$inst getITerms] {
          set in [$pin getNet]
          if {[$pin isInputSignal] && $in ne "NULL" && [$in getSigType] in {SIGNAL RESET SCAN}} {
            lappend back $in
          }
        }
      }
    }
    # Forth from the inputs to the registers that capture their paths
    while {[llength $forth]} {
      set net [lindex $forth end]
      set forth [lrange $forth 0 end-1]
      if {[dict exists $seen f[$net getId]]} {
        continue
      }
      dict set seen f[$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        dict set cells [$inst getName] 1
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        foreach pin [$inst getITerms] {
          set out [$pin getNet]
          if {[$pin isOutputSignal] && $out ne "NULL" && [$out getSigType] in {SIGNAL RESET SCAN}} {
            lappend forth $out
          }
        }
      }
    }
    return $cells
  }

  # Where setup or hold has fallen under the floor, undo the swaps on the failing paths, on the nets of their
  # cells and on the clock nets of their registers: a swapped cell's input pin loads the path's net beside it,
  # and a swapped register's clock pin moves its neighbours' clock arrival. Return the cells still swapped.
  proc undo_floor {swapped floor} {
    variable block
    set suspects [dict create]
    foreach {key delay scene} {setup_slow max slow setup_fast max fast hold_slow min slow hold_fast min fast} {
      set limit [dict get $floor $key]
      if {[worst_slack -$delay -scene $scene] >= $limit} {
        continue
      }
      foreach path [find_timing_paths -path_delay $delay -scene $scene -sort_by_slack -group_path_count 50 \
                      -slack_max $limit] {
        foreach point [get_property $path points] {
          set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
          if {$inst eq "NULL"} {
            continue
          }
          dict set suspects [$inst getName] 1
          set on_path [$inst findITerm [get_property [get_property $point pin] lib_pin_name]]
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ($iterm eq $on_path || ([$iterm isInputSignal] && [$net getSigType] eq "CLOCK"))} {
              foreach load [$net getITerms] {
                dict set suspects [[$load getInst] getName] 1
              }
            }
          }
        }
      }
    }
    set left {}
    set undone 0
    foreach inst $swapped {
      if {[dict exists $suspects [$inst getName]]} {
        replace_cell $inst [regsub {_R$} [[$inst getMaster] getName] {_L}]
        incr undone
      } else {
        lappend left $inst
      }
    }
    if {$undone} {
      puts "vt: undid $undone swaps on paths under the floor, on their nets and on their registers' clock nets"
    }
    return $left
  }

  # Undo the swaps that leave a path through the cell under the margin, and return the cells still swapped
  proc undo_short {swapped} {
    variable margin
    set left {}
    foreach inst $swapped {
      set slack [worst_through $inst]
      if {$slack ne "" && $slack < $margin} {
        replace_cell $inst [regsub {_R$} [[$inst getMaster] getName] {_L}]
      } else {
        lappend left $inst
      }
    }
    return $left
  }
}

# Keep setup in mode func at the margin or at its present value where it is less, and hold, slew and load
# where they are, in each mode. Hold may move by 0.05 ps at most: the new fill's couplings move it by a few
# thousandths of a picosecond on paths that no swap touches (the tile's fast hold from 6.254 to 6.253 ps).
proc vt::floor_of {start setup} {
  set floor $start
  foreach key {setup_slow setup_fast} {
    dict set floor $key [expr {$setup ? min([dict get $start $key], $vt::margin) : -1e30}]
  }
  foreach key {hold_slow hold_fast} {
    dict set floor $key [expr {[dict get $start $key] - 0.05}]
  }
  return $floor
}
vt::extract
set floor(free) [vt::floor_of [vt::summary "before, scan_en free"] 0]
vt::mode func
set floor(func) [vt::floor_of [vt::summary "before, mode func"] 1]

# Collect the LVT cells with an RVT twin, apart from those that the flow marked as not to be touched. Leave
# the clock tree's buffers, gates and delay cells alone: the top's insertion keeps 0.1 ps to its limit and
# the tree was balanced on their delays. Registers do go, since only their clock pins' load reaches the tree.
# On the tile, leave every cell on a path from or to a port as it is as well: those paths run on through the
# block, and the tile's port budgets bound them only as a share of the whole path, so its slack here is not
# the path's. That takes the whole cone of each port, the registers at its ends among them, but not the
# clock and the scan enable, which reach every register. The top judges its own cells by its own timing,
# which times the tiles by their views.
set port_cells [dict create]
if {!$top} {
  set port_cells [vt::port_cones {clk scan_en}]
  if {![dict size $port_cells]} {
    error "vt: no cell found on the tile's port paths"
  }
}

set candidates {}
set clock_cells 0
set kept_cells 0
set port_path_cells 0
foreach inst [$vt::block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
      || ![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_R} twin]
      || [[ord::get_db] findMaster $twin] eq "NULL"} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    incr kept_cells
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  if {[dict exists $port_cells [$inst getName]]} {
    incr port_path_cells
    continue
  }
  lappend candidates $inst
}
puts "vt: [llength $candidates] LVT cells to try, $clock_cells clock tree cells, $port_path_cells cells on the\
  tile's port paths and $kept_cells untouchable cells left as they are"

# Swap in order of most slack first, and undo each swap that takes a path through the cell under the margin
# or breaks a limit. A pass tries every LVT cell again, until one swaps none.
set started [clock seconds]
set swapped {}
for {set pass 1} {1} {incr pass} {
  set order {}
  foreach inst $candidates {
    if {[string match *_L [[$inst getMaster] getName]]} {
      set slack [vt::worst_through $inst]
      if {$slack eq ""} {
        set slack 1e9
      }
      if {$slack >= $vt::margin} {
        lappend order [list $inst $slack]
      }
    }
  }
  set order [lsort -real -decreasing -index 1 $order]

  set tried 0
  set kept 0
  foreach item $order {
    set inst [lindex $item 0]
    set master [[$inst getMaster] getName]
    replace_cell $inst [regsub {_L$} $master {_R}]
    set slack [vt::worst_through $inst]
    if {($slack ne "" && $slack < $vt::margin) || ![vt::holds_limits $floor(func)]} {
      replace_cell $inst $master
    } else {
      lappend swapped $inst
      incr kept
    }
    incr tried
    if {$tried % 2000 == 0} {
      puts [format "vt: pass %d, %d of %d tried, %d swapped, %d s" $pass $tried [llength $order] $kept \
        [expr {[clock seconds] - $started}]]
    }
  }
  puts [format "vt: pass %d swapped %d of %d cells with %.0f ps or more through them, %d s" $pass $kept \
    [llength $order] $vt::margin [expr {[clock seconds] - $started}]]

  # Undo swaps that later swaps took under the margin, which a register's lighter clock pin can do to its
  # neighbours on the same clock net
  set count [llength $swapped]
  set swapped [vt::undo_short $swapped]
  if {[llength $swapped] < $count} {
    puts "vt: pass $pass undid [expr {$count - [llength $swapped]}] swaps that later swaps took under the margin"
  }
  if {!$kept || $pass >= 4} {
    break
  }
}

# Time again on the fill that the swapped cells get, and undo the swaps that it takes under the margin in mode
# func or that leave a path under the floor in either mode. Each undo changes the fill around it, so extract
# once more after any.
set changed 1
for {set round 1} {$changed && $round <= 4} {incr round} {
  vt::extract
  set count [llength $swapped]
  vt::mode func
  set swapped [vt::undo_short $swapped]
  foreach mode {func free} {
    vt::mode $mode
    set swapped [vt::undo_floor $swapped $floor($mode)]
  }
  set changed [expr {[llength $swapped] != $count}]
  puts "vt: timed again on the new fill, [expr {$count - [llength $swapped]}] swaps undone"
}
if {$changed} {
  vt::extract
}

# Stop where the result breaks a limit in either mode
foreach mode {func free} {
  vt::mode $mode
  if {![vt::holds_limits $floor($mode)]} {
    set now [vt::figures]
    dict for {key value} $now {
      puts [format "vt: failed with scan_en %s: %s %.3f against %.3f at the start" \
        [dict get {func "at 0" free free} $mode] $key $value [dict get $floor($mode) $key]]
    }
    report_checks -path_delay max -scene slow -format end -group_path_count 5
    report_checks -path_delay min -scene fast -format end -group_path_count 5
    report_checks -path_delay min -scene slow -format end -group_path_count 5
    vt::summary failed
    error "vt: the swaps leave setup, hold, slew or load past its limit"
  }
  vt::summary [dict get {func "after, mode func" free "after, scan_en free"} $mode]
}
puts "vt: [llength $swapped] cells swapped from LVT to RVT in [expr {[clock seconds] - $started}] s"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
orfs_write_db $::env(RESULTS_DIR)/5_5_vt.odb
