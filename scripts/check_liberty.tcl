# Tile timing view against the routed tile

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set step $::env(CHECK_STEP)
set out $::env(CHECK_OUT)
set slacks $out/ports_$corner.tsv
puts "liberty_arcs: $level at $corner, $step"
source [file join [file dirname [info script]] read_layout.tcl]

# Time both sides alike: an ideal clock at the clk pin, every other port at the edge, the constraints' derates, drivers and loads.
# The view was written without a driver on clk, which would be counted into every arc.
set file [open $::env(CHECK_SDC)]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  if {[regexp {^\s*(create_clock|set_timing_derate|set_load)\s} $line]} {
    eval $line
  }
}
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
foreach line [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}] {
  regexp -- {-lib_cell\s+(\S+)} $line -> cell
  regexp -- {-pin\s+(\S+)} $line -> pin
  set_driving_cell -lib_cell $cell -pin $pin $data_inputs
}
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 $data_inputs
set_output_delay -clock clk 0 [all_outputs]
read_parasitics

# Worst late and early slack at each port: setup and hold at an input, clock to output at an output
set measured {}
foreach port [concat $data_inputs [all_outputs]] {
  dict set measured [get_full_name $port] [list [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}

# Keep the routed tile's figures, and a wrapper that places the view under the same port names
if {$step eq "layout"} {
  file mkdir $out
  set file [open $slacks w]
  dict for {port figures} $measured {
    puts $file [join [concat $port $figures] \t]
  }
  close $file

  set widths {}
  foreach port [concat [get_ports clk] $data_inputs [all_outputs]] {
    set full [get_full_name $port]
    set bit -1
    if {![regexp {^(.*)\[(\d+)\]$} $full -> full bit]} {
      set bit -1
    }
    if {![dict exists $widths $full] || $bit > [lindex [dict get $widths $full] 1]} {
      dict set widths $full [list [get_property $port direction] $bit]
    }
  }
  set file [open $out/${level}_view.v w]
  puts $file "module ${level}_view ([join [dict keys $widths] {, }]);"
  dict for {port shape} $widths {
    lassign $shape direction bit
    puts $file "  $direction [expr {$bit >= 0 ? "\[$bit:0\] " : ""}]$port;"
  }
  puts $file "  $level u_view ([join [lmap port [dict keys $widths] { format ".%s(%s)" $port $port }] {, }]);"
  puts $file "endmodule"
  close $file
  puts "liberty_arcs: [dict size $measured] ports of the routed tile in $slacks"
  exit
}

# Compare the view with the routed tile, by port group and arc
set file [open $slacks]
set routed {}
foreach line [split [string trim [read $file]] \n] {
  dict set routed [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
}
close $file
if {[dict size $routed] != [dict size $measured]} {
  report_item 0 $level/liberty_arcs/$corner/ports "[dict size $measured] ports in the view" "[dict size $routed] as routed"
}

set worst {}
dict for {port figures} $routed {
  lassign $figures direction late early
  if {![dict exists $measured $port]} {
    report_item 0 $level/liberty_arcs/$corner/ports "$port is missing from the view" "every port"
    continue
  }
  lassign [dict get $measured $port] view_direction view_late view_early
  set group [regsub {\[\d+\]$} $port ""]
  set arcs [expr {$direction eq "input" ? {setup hold} : {clock_to_output_max clock_to_output_min}}]
  foreach arc $arcs a [list $late $early] b [list $view_late $view_early] {
    set key $corner/$arc/$group
    if {$a eq "INF" && $b eq "INF"} {
      continue
    }
    set gap [expr {$a eq "INF" || $b eq "INF" ? "Inf" : abs($b - $a)}]
    if {![dict exists $worst $key] || $gap > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $gap $port $a $b]
    }
  }
}
set limit $::env(CHECK_ARC_LIMIT)
dict for {key figures} $worst {
  lassign $figures gap port a b
  if {$gap eq "Inf"} {
    report_item 0 $level/liberty_arcs/$key "$port has a path on one side only (routed $a, view $b)" "$limit ps"
    continue
  }
  report_item [expr {$gap <= $limit}] $level/liberty_arcs/$key \
    [format "%.1f ps at %s, slack %.1f ps routed and %.1f ps in the view" $gap $port $a $b] "$limit ps"
}
if {![dict size $worst]} {
  report_item 0 $level/liberty_arcs/$corner/ports "no arc compared" "every port"
}

exit [expr {$failures > 0}]
