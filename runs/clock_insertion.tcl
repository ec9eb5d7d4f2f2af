# Clock insertion by stage

set corner $::env(CHECK_CORNER)
puts "insertion: $::env(CHECK_TOP) at $corner"
source [file join [file dirname [info script]] .. scripts read_layout.tcl]

# Time the tree as the clock check does, constraints read between the parasitics
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics
puts "insertion: design timed"

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0
}

proc loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  get_pins -quiet -of_objects $net -filter "direction == input"
}

proc cell_of {pin} {
  get_cells -of_objects $pin
}

proc ref {pin} {
  get_property [cell_of $pin] ref_name
}

proc name {object} {
  get_full_name $object
}

# Collect the flops of clk as the check does, macros left out
set macros {fakeram_256x64 fakeregfile_64x64}
set sinks {}
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  if {[ref $pin] in $macros} {
    continue
  }
  set time [arrival $pin]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    continue
  }
  lappend sinks [list $time [name $pin]]
}
set sinks [lsort -real -index 0 $sinks]
set tile_sinks [lmap sink $sinks { expr {[string match g_tile* [lindex $sink 1]] ? $sink : [continue]} }]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
puts [format "insertion: %d flops, earliest %.1f ps at %s" [llength $sinks] $earliest $earliest_pin]
puts [format "insertion: latest %.1f ps at %s, skew %.1f ps" $latest $latest_pin [expr {$latest - $earliest}]]

# List one flop's clock path from the port, the wire into each cell apart from the cell. The port line is the
# driving cell of the constraints.
proc path_table {title ck} {
  with_output_to_variable text {
    report_checks -from [get_pins $ck] -path_delay max -format full_clock_expanded -fields {input_pins} -digits 2 \
      -unconstrained
  }
  set cells {}
  puts "insertion: path $title to $ck"
  puts [format "  %-52s %-22s %8s %8s %8s" pin cell wire_ps cell_ps arrival]
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> step time pin cell]} {
      continue
    }
    if {$cell eq "in"} {
      puts [format "  %-52s %-22s %8s %8.1f %8.1f" $pin port_driver "" $step $time]
    } elseif {[get_property [get_pins $pin] direction] eq "input"} {
      puts [format "  %-52s %-22s %8.1f %8s %8.1f" $pin $cell $step "" $time]
    } else {
      puts [format "  %-52s %-22s %8s %8.1f %8.1f" $pin $cell "" $step $time]
    }
    lappend cells [file dirname $pin]
    if {$pin eq $ck} {
      break
    }
  }
  return $cells
}

set latest_cells [path_table latest $latest_pin]
set typical [lindex $tile_sinks [expr {[llength $tile_sinks] / 2}]]
path_table typical_tile [lindex $typical 1]
path_table latest_tile [lindex $tile_sinks end 1]
path_table earliest $earliest_pin

# Levels of a buffered tree from the output of its root: cells and delay of each level, and the flops at each
proc tree_levels {title root} {
  set front [list $root]
  set level 0
  set flops 0
  puts "insertion: tree $title"
  puts [format "  %5s %6s %6s %10s %10s %10s %10s" level cells flops wire_mean wire_max cell_mean cell_max]
  while {[llength $front]} {
    incr level
    set next {}
    set cells 0
    set ends 0
    set wires {}
    set delays {}
    foreach output $front {
      set start [arrival $output]
      foreach load [loads $output] {
        set wire [expr {[arrival $load] - $start}]
        if {[string match BUF* [ref $load]]} {
          set out [get_pins -of_objects [cell_of $load] -filter "direction == output"]
          lappend wires $wire
          lappend delays [expr {[arrival $out] - [arrival $load]}]
          lappend next $out
          incr cells
        } elseif {[get_property $load name] eq "CLK"} {
          lappend wires $wire
          incr ends
        }
      }
    }
    if {$cells + $ends == 0} {
      break
    }
    set mean_wire [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}]
    set max_wire [tcl::mathfunc::max {*}$wires]
    if {$cells} {
      set mean_cell [format %.1f [expr {[tcl::mathop::+ {*}$delays] / $cells}]]
      set max_cell [format %.1f [tcl::mathfunc::max {*}$delays]]
    } else {
      set mean_cell -
      set max_cell -
    }
    puts [format "  %5d %6d %6d %10.1f %10.1f %10s %10s" $level $cells $ends $mean_wire $max_wire $mean_cell $max_cell]
    incr flops $ends
    set front $next
  }
  return $flops
}

# Tile trees, each from the first cell behind its clock pin
puts "insertion: tiles"
puts [format "  %-16s %10s %10s %10s %10s %8s" tile pin_buffer_in first_flop last_flop mean skew]
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rxeq_tile" *] { name $cell }]]
foreach tile $tiles {
  set first [lindex [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"] 0]
  set prefix $tile/
  set times [lmap sink $tile_sinks {
    expr {[string equal -length [string length $prefix] $prefix [lindex $sink 1]] ? [lindex $sink 0] : [continue]}
  }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "  %-16s %10.1f %10.1f %10.1f %10.1f %8.1f" $tile [arrival $first] $low $high $mean [expr {$high - $low}]]
}
set tile [lindex $tiles end]
set first [lindex [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"] 0]
tree_levels $tile [get_pins -of_objects [cell_of $first] -filter "direction == output"]

# Group chains: the delay cells in front of each group root and clock gate
puts "insertion: groups"
puts [format "  %-26s %-30s %6s %9s %9s %9s %9s %9s %6s" group fed_by cells input chain root_out first_flop last_flop flops]
set roots [concat [get_cells -quiet clock_root_*] [get_cells -quiet -filter "ref_name =~ ICG*" *]]
foreach root $roots {
  set input [lindex [get_pins -of_objects $root -filter "direction == input && name != ENA && name != SE"] 0]
  set count 0
  set head $input
  set feed [driver $input]
  while {$feed ne "" && [string match clock_delay_* [name [cell_of $feed]]]} {
    incr count
    set head [lindex [get_pins -of_objects [cell_of $feed] -filter "direction == input"] 0]
    set feed [driver $head]
  }
  set feed_name [expr {$feed eq "" ? "clk" : [name [cell_of $feed]]}]
  set output [get_pins -of_objects $root -filter "direction == output"]
  set times {}
  set front [list $output]
  while {[llength $front]} {
    set next {}
    foreach out $front {
      foreach load [loads $out] {
        if {[string match BUF* [ref $load]]} {
          lappend next [get_pins -of_objects [cell_of $load] -filter "direction == output"]
        } elseif {[get_property $load name] eq "CLK"} {
          lappend times [arrival $load]
        }
      }
    }
    set front $next
  }
  if {![llength $times]} {
    set times 0
  }
  puts [format "  %-26s %-30s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %6d" [name $root] $feed_name $count [arrival $head] \
    [expr {[arrival $input] - [arrival $head]}] [arrival $output] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Trees of the latest flop's group and of the band over the last tile
foreach root [list [lsearch -inline $latest_cells clock_root_*] clock_root_band7] {
  tree_levels $root [get_pins $root/Y]
}

# Port registers: the flops that capture the sample port and launch the soft-value port
set registers {}
foreach path [find_timing_paths -from [get_ports {smp_valid smp_data[*]}] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend registers [cell_of [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [get_ports {soft_valid soft_data[*]}] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend registers [cell_of [get_property $path startpoint]]
}
set times [dict create]
foreach cell $registers {
  set ck [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {[llength $ck] == 1} {
    dict set times [name $ck] [arrival $ck]
  }
}
set values [dict values $times]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set worst 0.0
set worst_pin ""
dict for {pin time} $times {
  if {abs($time - $mean) > $worst} {
    set worst [expr {abs($time - $mean)}]
    set worst_pin $pin
  }
}
puts [format "insertion: %d port registers, mean %.1f ps, %.1f to %.1f ps, worst %.1f ps from the mean at %s" \
  [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $worst_pin]

# Port registers by group
set by_group [dict create]
dict for {pin time} $times {
  set root [name [cell_of [driver [get_pins $pin]]]]
  dict lappend by_group $root $time
}
dict for {root list} $by_group {
  puts [format "  port registers behind %-28s %4d, %.1f to %.1f ps" $root [llength $list] [tcl::mathfunc::min {*}$list] \
    [tcl::mathfunc::max {*}$list]]
}
puts "insertion: done"
