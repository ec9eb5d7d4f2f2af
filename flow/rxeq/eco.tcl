# Routed top repairs, one round in each session

# Round 0 builds the tiles' straps, buffers the inputs with long wires at their pins and routes the wires that
# change; rounds 1 to 4 repair, each on the layout of the round before, and the first that meets setup, hold,
# slew and load limits with no routing violation left, or the fourth, writes the stage's result. Each round
# runs in a session of its own, since the router's time limit counts from its first call in a session: in
# one session the third round's route got no time, stopped after seven iterations with 948 violations, and
# 487 nets were left open.
set round $::env(ECO_ROUND)
set last_round 4
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$round == 0 ? "5_2_route_drt.odb" : "5_4_eco_[expr {$round - 1}].odb"}] 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Bar the cells that synthesis barred, since this stage's own script sets no list. Without it the repairs
# here took 38 of the platform's xp and x1p cells, and one INVxp67 drove its wire with 365 ps edges.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] extract.tcl]
source $::env(PRE_FINAL_REPORT_TCL)

namespace eval eco {
  variable block [ord::get_db_block]

  # Put a buffer in front of the clock pin of each register at an end that misses setup at SS, where every
  # path that the register launches and every hold check into it keep room above the buffer's delay: the
  # least setup slack from its outputs and the least hold slack at its other pins, scan pins among them,
  # must both exceed room ps. A BUFx2 on a register's clock pin gave 15.7 ps on the tile at SS.
  proc delay_late_clocks {cell room} {
    variable block
    set count 0
    foreach end [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 20 \
                   -endpoint_path_count 1 -slack_max 0] {
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $end endpoint]]]]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
      }
      set clock_pin ""
      set launch 1e30
      set hold 1e30
      foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "CLK"} {
          set clock_pin $pin
        } elseif {[get_property $pin direction] eq "output"} {
          set slack [get_property $pin slack_max]
          if {[string is double -strict $slack]} {
            set launch [expr {min($launch, $slack)}]
          }
        } else {
          set slack [get_property $pin slack_min]
          if {[string is double -strict $slack]} {
            set hold [expr {min($hold, $slack)}]
          }
        }
      }
      if {$clock_pin eq "" || $launch < $room || $hold < $room} {
        puts [format "eco: %s left as it is: %.1f ps of setup after it, %.1f ps of hold into it" \
          [$inst getName] $launch $hold]
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -buffer_name eco_clock_delay \
        -net_name eco_clock_delay
      [[$inst findITerm CLK] getNet] setSigType CLOCK
      puts [format "eco: clock of %s delayed by %s, %.1f ps of setup after it, %.1f ps of hold into it" \
        [$inst getName] $cell $launch $hold]
      incr count
    }
    if {$count} {
      puts [format "eco: setup %.1f ps at SS with %d clock pins delayed" [worst_slack -max -scene slow] $count]
    }
  }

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
  # sized or moved included; with keep_resized, a cell sized in place keeps its nets' wires, which the
  # route then joins to the new cell's pins
  proc touched_nets {before {keep_resized 0}} {
    variable block
    set after [snapshot]
    set names {}
    dict for {name state} $after {
      if {![dict exists $before $name]} {
        lappend names {*}[dict values [lindex $state 2]]
        continue
      }
      set old [dict get $before $name]
      set resized [expr {[footprint [lindex $old 0]] ne [footprint [lindex $state 0]]}]
      if {($resized && !$keep_resized) || [lindex $old 1] ne [lindex $state 1]} {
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

  # Size up the buffer or inverter that drives each pin within a tenth of the 320 ps slew limit or over it, to
  # the smallest drive of at least twice its own, and return the pins whose driver is neither. The limit is
  # lowered for the count alone; the library's stays the tighter one after it is raised again.
  proc size_slow_drivers {} {
    variable block
    set_max_transition 288 [current_design]
    with_output_to_variable report { report_check_types -max_slew -violators -digits 1 }
    set_max_transition 1000 [current_design]
    set drivers {}
    set left {}
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      set driver {}
      if {[llength $pin] == 1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $driver] != 1} {
        lappend left $name
        continue
      }
      lappend drivers [get_full_name [get_property $driver instance]]
    }
    set sized 0
    foreach name [lsort -unique $drivers] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_([LR])$} $master -> kind drive fast vt]} {
        lappend left $name
        continue
      }
      set sizes [expr {$kind eq "BUF" ? {2 3 4 5 6f 8 10 12 12f 16f 24} : {1 2 3 4 5 6 8 11 13}}]
      set new ""
      foreach size $sizes {
        if {[string trimright $size f] >= 2 * $drive} {
          set candidate ${kind}x${size}_ASAP7_75t_$vt
          if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
            set new $candidate
            break
          }
        }
      }
      if {$new eq ""} {
        lappend left $name
        continue
      }
      replace_cell $inst $new
      incr sized
    }
    puts "eco: $sized drivers of pins over their slew limit sized up"
    return $left
  }

  # A buffer beside each data input's pin whose routed wire to its first cells is longer than reach. The
  # block's timing views lump that wire into the pin's capacitance, while the routed block times it as a
  # wire: on the sample inputs, whose first cells global placement left 92 to 164 um from their pins, the
  # views read up to 17.4 ps apart from extracted timing at SS against the Liberty check's 10 ps, and on
  # ahb_size[1], whose buffer repair took out, 10.7 ps on 117 um; inputs with 70 um read within 5 ps. The
  # stage takes a reach of 50 um, about half the shortest wire that missed. The cells already on the net stay
  # where they stand, and the new buffer alone is legalized. Returns the count.
  proc buffer_far_inputs {reach buffer} {
    variable block
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    set clocks [lmap port [get_ports -quiet [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]]] \
      { get_full_name $port }]
    set added {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clocks
          || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      set length [expr {[[$net getWire] getLength] / double($dbu)}]
      if {$length <= $reach} {
        continue
      }
      set index [llength $added]
      set inst [odb::dbInst_create $block $master "port_buffer_$index"]
      set out [odb::dbNet_create $block "port_buffer_${index}_net"]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $out
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $out
      set box [$bterm getBBox]
      $inst setLocation {*}[nearest_site $master [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
      $inst setPlacementStatus PLACED
      lappend added $inst
      puts [format "eco: %s drove %.1f um of wire, buffered at its pin" [$bterm getName] $length]
    }

    # Legalize the new buffers alone
    set locked {}
    foreach inst [$block getInsts] {
      if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set far 0.0
    foreach inst $added {
      set bterm [lindex [[[$inst findITerm A] getNet] getBTerms] 0]
      set box [$bterm getBBox]
      lassign [$inst getLocation] x y
      set far [expr {max($far, abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2))}]
    }
    puts [format "eco: %d inputs buffered at their pins, the farthest buffer %.1f um from its pin" \
      [llength $added] [expr {$far / $dbu}]]
    return [llength $added]
  }

  # The place on a row nearest a point, for a cell of the master given, before legalization
  proc nearest_site {master x y} {
    variable block
    set best {}
    set width [$master getWidth]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] - [$box xMin] < $width} {
        continue
      }
      set site [[$row getSite] getWidth]
      set cx [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
      set cx [expr {[$box xMin] + (($cx - [$box xMin]) / $site) * $site}]
      set distance [expr {abs([$box yMin] - $y) + abs($cx + $width / 2 - $x)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $cx [$box yMin]]
      }
    }
    lrange $best 1 2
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

# Take the constraints as sign-off reads them, once the extracted wires are read, so that the port budgets
# count from the mean clock arrival at the port registers as sign-off finds it. Read before the wires, the
# mean came from unloaded clock nets, and the soft-value outputs read 34 ps short where sign-off found them met.
proc signoff_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}

set all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)]
if {$round == 0} {
  # The tiles' own straps over their middle (pdn.tcl), built on the routed layout so that the placement and
  # the routes before this stage stay those of the top grid alone. Route the signal wires that they cross
  # around them first, so that the repairs time their final routes. Repaired before this route, the wires
  # moved around the straps left the gather select 3.7 ps short of setup at SS in a trial.
  source [file join [file dirname [info script]] tile_straps.tcl]

  # Buffer the inputs with long wires at their pins, and route the nets that change with the rest
  set before [eco::snapshot]
  global_route -start_incremental
  eco::buffer_far_inputs 50.0 BUFx4_ASAP7_75t_R
  set changed [eco::touched_nets $before]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] nets routed again"
  global_route -end_incremental
  detailed_route {*}$all_args
  source [file join [file dirname [info script]] post_drt.tcl]
} else {
  # Time the round before's layout on the wires that it extracted
  read_extracted 5_4_eco_[expr {$round - 1}]
  signoff_constraints
  if {$round == 1} {
    stage::report routed
  }

  # Each round is timed on the extracted wires of the route that the one before left, since the route after
  # a round's repairs moves some wires that it did not time. That left a crossing 7.0 ps short of setup at
  # SS after one round in a trial; after the second, setup and hold were met but a buffer that the round's
  # slew repair had added drove its wire with 360 ps edges at SS, and its load saw 488 ps.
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
  # wires in the bands under it. Size up the drivers of the pins over it or near it first, and buffer only
  # where a pin's driver is no buffer or inverter or can grow no further: the buffers that a second round's
  # repair added on the routed layout stood where the route did not reach them, and their wires came out
  # slower than the ones they split; one that the first round added in the south band under tile 0, on a
  # 94 um wire to the input port unit, left that band's route with a short on M7 in every round after it.
  # Sized only at the violators, a third round still left one pin at 325 ps, since each round's route
  # moves other wires.
  if {[llength [eco::size_slow_drivers]]} {
    repair_design -slew_margin 5
  }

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

  # From the third round on, delay the clock of each register that setup still leaves short, where the
  # paths that it launches and the hold of every path into it leave room. In a trial a tone slot's product
  # register stayed 1.0 ps short over the second to fourth rounds: its data comes from a CTRL bit clocked
  # 96 ps later, through cells already at their largest size, which sizing and buffering could not mend.
  if {$round >= 3} {
    eco::delay_late_clocks BUFx2_ASAP7_75t_L 25.0
  }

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

  # Clear the wires of every net whose cells changed, then route them again. After the first round, a cell
  # sized in place keeps its nets' wires: routed again from fresh wires, the nets of the second round's four
  # sized drivers in the south band under tile 0 came back at up to three times their length, over the
  # tile and back, and left two pins at 429 and 400 ps; with their wires kept, that round met every limit.
  set changed [eco::touched_nets $before [expr {$round > 1}]]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] nets routed again"
  global_route -end_incremental
  detailed_route {*}$all_args
  source [file join [file dirname [info script]] post_drt.tcl]
}

# Violations that a round's route leaves go to the next round, whose route goes on from them; the last
# round stops with an error where any are left, since sign-off would find them as shorts or opens. In a
# trial the first round's route left one short on M7 at tile 0's lower edge, over the south band.
if {$route_left} {
  if {$round == $last_round} {
    error "eco: round $round left $route_left routing violations"
  }
  puts "eco: round $round leaves $route_left routing violations to the next round"
}

# Time the result on its extracted wires
extract_routed 5_4_eco_$round
signoff_constraints
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$round.odb
if {$round > 0} {
  set setup [worst_slack -max -scene slow]
  set hold [worst_slack -min -scene fast]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "eco: round %d ends with setup %.1f ps at SS, hold %.1f ps at FF, %d pins over their slew limit,\
    %d over their load limit" $round $setup $hold $slews $loads]
  if {($setup >= 0 && $hold >= 0 && $slews == 0 && $loads == 0 && !$route_left) || $round == $last_round} {
    stage::report eco
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    set done [open $::env(RESULTS_DIR)/5_4_eco.done w]
    puts $done $round
    close $done
  }
}
