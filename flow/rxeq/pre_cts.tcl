# Clock groups

namespace eval clock_groups {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable root_cell [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]

  # Take the tiles' and the SRAMs' clock pins off their clock net while the tree builder runs. It would put
  # them on a macro tree of their own, clocked apart from the registers. The trunk takes the tiles afterwards,
  # and the SRAMs join the register tree beside them.
  set ::clock_held {}
  set tiles {}
  foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
      rxeq_tile {
        set pins {clk}
        lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
      }
      fakeram_256x64 {
        set pins {clk}
      }
      fakeregfile_64x64 {
        set pins {rclk wclk}
      }
      default {
        continue
      }
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      lappend ::clock_held [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  puts "clock: [llength $::clock_held] clock pins of tiles and SRAMs held off the tree"

  # Split the clk registers into the west region's quarters and the band over each tile, the channel west of
  # a tile counting with it. The clock gates stay on the port net and are balanced one by one after the tree. One tree from the port reached the far end of the band 60 ps late at global route,
  # so each group gets a tree of its own under a root that the trunk drives.
  # Split the west region's registers into quarters. One tree for its 2,700 registers spread them over
  # 86 ps at SS, which cost setup between the settings and the tone path.
  set west_middle_x [expr {[lindex $tiles 0 0] / 2}]
  set west_middle_y [expr {[[$block getDieArea] yMax] / 2}]
  set clock [$block findNet clk]
  set groups [dict create]
  foreach iterm [$clock getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group west[expr {$x > $west_middle_x}][expr {$y > $west_middle_y}]
    foreach span $tiles slot {0 1 2 3 4 5 6 7} {
      if {$x >= [lindex $span 0] - 2 * $dbu} {
        set group band$slot
      }
    }
    dict lappend groups $group $iterm
  }

  # Give each group a root at the middle of its registers, still fed from the clk port
  set ::clock_roots {}
  dict for {group iterms} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xMin]}]
      set sum_y [expr {$sum_y + [$box yMin]}]
    }
    set root [odb::dbInst_create $block $root_cell clock_root_$group]
    $root setLocation [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
    $root setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_$group]
    $net setSigType CLOCK
    [$root findITerm A] connect $clock
    [$root findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::clock_roots $group
    puts "clock: [llength $iterms] clock pins in group $group"
  }

  # Build trees on the group nets, behind the clock gates and on hclk
  set nets [lmap group $::clock_roots { string cat clock_ $group }]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  lappend nets [[[$block findBTerm hclk] getNet] getName]

  # Cap the leaves at 24 registers. The tree builder filled them to 37, for 31 ps at placement, and the routed
  # leaves of 34 registers and 70 fF then gave 67 ps at TT, over the limit of 60.
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -clk_nets $nets]
  puts "clock: trees on [llength $nets] nets"
}
