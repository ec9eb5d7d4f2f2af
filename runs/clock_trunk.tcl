# Clock trunk and group timing

set corner $::env(CHECK_CORNER)
puts "trunk: $::env(CHECK_TOP) at $corner"
source [file join [file dirname [info script]] .. scripts read_layout.tcl]

# Time the tree as the clock check does, constraints read between the parasitics
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics
puts "trunk: design timed"

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc slew {pin} {
  get_property $pin slew_max_rise
}

proc name {object} {
  get_full_name $object
}

proc cell_of {pin} {
  get_cells -of_objects $pin
}

proc ref {pin} {
  get_property [cell_of $pin] ref_name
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

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Walk each tile pin back to the clk port, one line a trunk stage
set port_arrival [arrival [get_ports clk]]
puts "trunk: stages to each tile pin"
puts [format "  %-10s %-26s %8s %8s %8s %8s %8s" tile stage wire_ps cell_ps arrival slew_in fanout]
set tile_pins {}
foreach index {0 1 2 3 4 5 6 7} {
  set tile_pin [get_pins "g_tile\[$index\].u_tile/clk"]
  lappend tile_pins $tile_pin
  set inputs {}
  set pin $tile_pin
  while {1} {
    set output [driver $pin]
    if {$output eq ""} {
      break
    }
    set input [lindex [get_pins -of_objects [cell_of $output] -filter "direction == input"] 0]
    set inputs [linsert $inputs 0 $input]
    set pin $input
  }
  set previous [lindex $inputs 0]
  set first_wire [expr {[arrival $previous] - $port_arrival}]
  set cells 0.0
  set wires $first_wire
  foreach input $inputs {
    set output [get_pins -of_objects [cell_of $input] -filter "direction == output"]
    set wire [expr {$input eq $previous ? $first_wire : [arrival $input] - [arrival $previous]}]
    set cell [expr {[arrival $output] - [arrival $input]}]
    if {$input ne $previous} {
      set wires [expr {$wires + $wire}]
    }
    set cells [expr {$cells + $cell}]
    puts [format "  %-10s %-26s %8.1f %8.1f %8.1f %8.1f %8d" tile$index [name [cell_of $input]] $wire $cell \
      [arrival $output] [slew $input] [llength [loads $output]]]
    set previous $output
  }
  set wire [expr {[arrival $tile_pin] - [arrival $previous]}]
  set wires [expr {$wires + $wire}]
  puts [format "  %-10s %-26s %8.1f %8s %8.1f %8.1f" tile$index [name $tile_pin] $wire "" [arrival $tile_pin] [slew $tile_pin]]
  puts [format "  %-10s %-26s %8.1f %8.1f %8.1f" tile$index total $wires $cells [arrival $tile_pin]]
}
set tile_pin_mean [mean [lmap pin $tile_pins { arrival $pin }]]
puts [format "trunk: tile pins' mean %.1f ps" $tile_pin_mean]

# Gather the tile flops by tile, when the tiles are read flat
set tile_times {}
set by_tile [dict create]
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  if {[regexp {^(g_tile\[\d\])} [name $pin] -> tile]} {
    set time [arrival $pin]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      lappend tile_times $time
      dict lappend by_tile $tile $time
    }
  }
}
dict for {tile times} $by_tile {
  puts [format "  flops %-10s %6d %8.1f %8.1f %8.1f" $tile [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] \
    [tcl::mathfunc::max {*}$times]]
}
if {[llength $tile_times]} {
  set tile_mean [mean $tile_times]
  set tile_latest [tcl::mathfunc::max {*}$tile_times]
  puts [format "trunk: %d tile flops, mean %.1f ps, latest %.1f ps, mean insertion from the pins %.1f ps" \
    [llength $tile_times] $tile_mean $tile_latest [expr {$tile_mean - $tile_pin_mean}]]
}

# Follow each group's chain and tree to its flops, and place its mean against the tile pins
set group_of [dict create]
puts "trunk: groups"
puts [format "  %-32s %6s %8s %8s %8s %6s %8s %8s %8s %9s" group cells head chain per_cell flops first mean last after_pins]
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
  set times {}
  set front [list [get_pins -of_objects $root -filter "direction == output"]]
  while {[llength $front]} {
    set next {}
    foreach out $front {
      foreach load [loads $out] {
        if {[string match BUF* [ref $load]]} {
          lappend next [get_pins -of_objects [cell_of $load] -filter "direction == output"]
        } elseif {[get_property $load name] eq "CLK"} {
          lappend times [arrival $load]
          dict set group_of [name $load] [name $root]
        }
      }
    }
    set front $next
  }
  if {![llength $times]} {
    continue
  }
  set chain [expr {[arrival $input] - [arrival $head]}]
  set group_mean [mean $times]
  puts [format "  %-32s %6d %8.1f %8.1f %8.1f %6d %8.1f %8.1f %8.1f %9.1f" [name $root] $count [arrival $head] $chain \
    [expr {$count ? $chain / $count : 0.0}] [llength $times] [tcl::mathfunc::min {*}$times] $group_mean \
    [tcl::mathfunc::max {*}$times] [expr {$group_mean - $tile_pin_mean}]]
}

# Collect the port registers, the flops of clk on paths from an input or to an output
set inputs [lmap port [all_inputs] { expr {[name $port] in {clk hclk} ? [continue] : $port} }]
set registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {[get_name [get_property $path endpoint_clock]] eq "clk"} {
    dict set registers [name [cell_of $pin]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {[get_name [get_property $path startpoint_clock]] eq "clk"} {
    dict set registers [name [cell_of $pin]] 1
  }
}
puts "trunk: port registers"
foreach cell [dict keys $registers] {
  set ck [get_pins -quiet "$cell/CLK"]
  if {[llength $ck] != 1} {
    continue
  }
  if {[dict exists $group_of [name $ck]]} {
    set group [dict get $group_of [name $ck]]
  } elseif {[regexp {^(g_tile\[\d\])} $cell -> tile]} {
    set group $tile
  } else {
    set group other
  }
  puts [format "  port %-60s %-32s %8.1f" $cell $group [arrival $ck]]
}
puts "trunk: done"
