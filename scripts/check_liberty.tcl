# Liberty views against the routed design

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set step $::env(CHECK_STEP)
set out $::env(CHECK_OUT)
set limit $::env(CHECK_ARC_LIMIT)

# Name the functional view by its corner alone, as the hand-off does
set view_name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set ports_file $out/liberty_ports_${level}_$view_name.tsv
set clocks_file $out/liberty_clocks_${level}_$view_name.tsv
set arcs_file $out/liberty_arcs_${level}_$view_name.tsv
puts "liberty_arcs: $level at $corner in $mode, $step"

# The views are written with the layout flow's constraints, in which scan_en is free, so time both sides so too
unset -nocomplain ::env(SIGNOFF_MODE)

# Name every port of the routed level that the view lacks, before linking stops at the first one
if {$step eq "view"} {
  set file [open $ports_file]
  set routed_ports [lmap line [split [string trim [read $file]] \n] { lindex [split $line \t] 0 }]
  close $file
  rename link_design link_design_unchecked
  proc link_design {top} {
    set cell [get_lib_cells -quiet */$::level]
    if {[llength $cell] != 1} {
      puts "FAIL  $::level/liberty_arcs/$::view_name/ports  the view has no cell $::level (limit one)"
      exit 1
    }
    set view_ports [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
    set missing 0
    foreach port $::routed_ports {
      if {$port ni $view_ports} {
        puts "FAIL  $::level/liberty_arcs/$::view_name/ports/$port  missing from the view (limit every port of the routed level)"
        incr missing
      }
    }
    foreach port $view_ports {
      if {$port ni $::routed_ports && $port ni {VDD VSS}} {
        puts "FAIL  $::level/liberty_arcs/$::view_name/ports/$port  not a port of the routed level (limit none)"
        incr missing
      }
    }
    if {$missing} {
      exit 1
    }
    link_design_unchecked $top
  }
}
source [file join [file dirname [info script]] read_layout.tcl]

# Replace each port budget by 0 against the budget's own clock, and keep the drivers for the data inputs alone.
# The view was written without drivers, and a driver on a clock port would be counted into every arc.
set budget_clock {}
set drivers {}
foreach command {set_input_delay set_output_delay set_driving_cell} {
  rename $command sdc_$command
}
proc budget {command arguments} {
  set index [lsearch -exact $arguments -clock]
  if {$index < 0} {
    error "$command without a clock"
  }
  set clock [lindex $arguments $index+1]
  foreach port [lindex $arguments end] {
    set name [get_full_name $port]
    if {[dict exists $::budget_clock $name]} {
      if {$clock in [dict get $::budget_clock $name]} {
        continue
      }
      sdc_$command -clock $clock -add_delay 0 $port
    } else {
      sdc_$command -clock $clock 0 $port
    }
    dict lappend ::budget_clock $name $clock
  }
}
proc set_input_delay {args} {
  budget set_input_delay $args
}
proc set_output_delay {args} {
  budget set_output_delay $args
}
proc set_driving_cell {args} {
  lappend ::drivers $args
}

# Read the constraints command by command. Only the view may leave out a command on inner pins or cells, which its arcs hold.
# A bound that ignores clock latency is left out on both sides: an arc carries the block's insertion and cannot drop it.
# The shift mode's case analysis on scan_en is left out on both sides too, since the shift view was written without it.
set file [open $::env(CHECK_SDC)]
set text [read $file]
close $file
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $command]} {
    puts "liberty_arcs: both sides leave out [string trim $command]"
  } elseif {$mode eq "shift" && [regexp {^\s*set_case_analysis\s.*\[get_ports\s+scan_en\]} $command]} {
    puts "liberty_arcs: both sides leave out [string trim $command], as the shift view does"
  } elseif {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
    if {[catch {uplevel #0 $command} message]} {
      if {$step ne "view"} {
        puts "FAIL  $level/liberty_arcs/$view_name/constraints  cannot apply [string trim $command]: $message"
        exit 1
      }
      puts "liberty_arcs: the view leaves out [string trim $command] ($message)"
    }
  }
  set command ""
}

# Time every other port against the first clock, and drive the data inputs
set clock_ports [concat {*}[lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set first_clock [get_name [lindex [all_clocks] 0]]
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  lappend data_inputs $port
  if {![dict exists $budget_clock $name]} {
    puts "liberty_arcs: $name has no budget in the constraints, timed against $first_clock"
    budget set_input_delay [list -clock $first_clock $port]
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $budget_clock $name]} {
    puts "liberty_arcs: $name has no budget in the constraints, timed against $first_clock"
    budget set_output_delay [list -clock $first_clock $port]
  }
}
foreach arguments $drivers {
  set cell [lindex $arguments [expr {[lsearch -exact $arguments -lib_cell] + 1}]]
  set pin [lindex $arguments [expr {[lsearch -exact $arguments -pin] + 1}]]
  sdc_set_driving_cell -lib_cell $cell -pin $pin $data_inputs
}
set_propagated_clock [all_clocks]
read_parasitics

# Worst late and early slack at each port: setup and hold at an input, clock to output at an output
set measured {}
foreach port [concat $data_inputs [all_outputs]] {
  dict set measured [get_full_name $port] [list [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}

# Insertion of each clock without derates, to the registers as routed and through the view's clock tree arcs
unset_timing_derate
with_output_to_variable report { report_clock_latency -include_internal_latency -digits 2 }
set insertion {}
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^(rise|fall) -> } $line -> edge]} {
    continue
  }
  if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
    dict set insertion $clock/${edge}_min $early
    dict set insertion $clock/${edge}_max $late
  }
}

# Keep the routed level's figures, and a wrapper that places the view under the same port names
if {$step eq "layout"} {
  file mkdir $out
  set file [open $ports_file w]
  foreach port [concat [get_ports $clock_ports] $data_inputs [all_outputs]] {
    set name [get_full_name $port]
    set figures [expr {[dict exists $measured $name] ? [dict get $measured $name] : [list input INF INF]}]
    puts $file [join [concat $name $figures] \t]
  }
  close $file
  set file [open $clocks_file w]
  dict for {key time} $insertion {
    puts $file "$key\t$time"
  }
  close $file

  set widths {}
  foreach port [concat [get_ports $clock_ports] $data_inputs [all_outputs]] {
    set full [get_full_name $port]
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
  puts "liberty_arcs: [dict size $measured] ports and [dict size $insertion] clock insertions of the routed $level in $ports_file"
  exit
}

# Compare every port and arc with the routed level, and keep each comparison
set file [open $ports_file]
set routed {}
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ni $clock_ports} {
    dict set routed [lindex $fields 0] [lrange $fields 1 end]
  }
}
close $file

set table [open $arcs_file w]
puts $table "port\tarc\trouted_ps\tview_ps\tgap_ps\tverdict"
set worst {}
set unconstrained {}
set compared 0
dict for {port figures} $routed {
  lassign $figures direction late early
  if {![dict exists $measured $port]} {
    report_item 0 $level/liberty_arcs/$view_name/ports/$port "missing from the view" "every port"
    continue
  }
  lassign [dict get $measured $port] view_direction view_late view_early
  if {$view_direction ne $direction} {
    report_item 0 $level/liberty_arcs/$view_name/ports/$port "$view_direction in the view, $direction as routed" "the same"
    continue
  }
  set group [regsub {\[\d+\]$} $port ""]
  set arcs [expr {$direction eq "input" ? {setup hold} : {clock_to_output_max clock_to_output_min}}]
  foreach arc $arcs a [list $late $early] b [list $view_late $view_early] {
    if {$a eq "INF" && $b eq "INF"} {
      lappend unconstrained $port/$arc
      puts $table "$port\t$arc\tnone\tnone\t-\tno path on either side"
      continue
    }
    incr compared
    if {$a eq "INF" || $b eq "INF"} {
      puts $table "$port\t$arc\t$a\t$b\t-\tFAIL"
      report_item 0 $level/liberty_arcs/$view_name/$arc/$port "a path on one side only (routed $a, view $b)" "$limit ps"
      dict set worst $view_name/$arc/$group [list Inf $port $a $b]
      continue
    }
    set gap [expr {abs($b - $a)}]
    set ok [expr {$gap <= $limit}]
    puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%s" $port $arc $a $b $gap [expr {$ok ? "ok" : "FAIL"}]]
    puts [format "arc   %s %s  routed %.1f ps, view %.1f ps, %.1f ps apart" $port $arc $a $b $gap]
    if {!$ok} {
      report_item 0 $level/liberty_arcs/$view_name/$arc/$port [format "%.1f ps apart, slack %.1f ps routed and %.1f ps in the view" $gap $a $b] "$limit ps"
    }
    set key $view_name/$arc/$group
    if {![dict exists $worst $key] || ([lindex [dict get $worst $key] 0] ne "Inf" && $gap > [lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $gap $port $a $b]
    }
  }
}

# One line for each port group and arc, at its worst port
dict for {key figures} $worst {
  lassign $figures gap port a b
  if {$gap ne "Inf"} {
    report_item [expr {$gap <= $limit}] $level/liberty_arcs/$key \
      [format "%.1f ps at %s, slack %.1f ps routed and %.1f ps in the view" $gap $port $a $b] "$limit ps"
  }
}

# Clock insertion as routed against the view's clock tree arcs
set file [open $clocks_file]
set routed_insertion {}
foreach line [split [string trim [read $file]] \n] {
  dict set routed_insertion {*}[split $line \t]
}
close $file
dict for {key a} $routed_insertion {
  if {![dict exists $insertion $key]} {
    report_item 0 $level/liberty_arcs/$view_name/insertion/$key "no insertion in the view" "$limit ps"
    continue
  }
  set b [dict get $insertion $key]
  set gap [expr {abs($b - $a)}]
  puts $table [format "%s\tinsertion\t%.2f\t%.2f\t%.2f\t%s" $key $a $b $gap [expr {$gap <= $limit ? "ok" : "FAIL"}]]
  report_item [expr {$gap <= $limit}] $level/liberty_arcs/$view_name/insertion/$key \
    [format "%.1f ps apart, %.1f ps routed and %.1f ps in the view" $gap $a $b] "$limit ps"
}
close $table

if {!$compared || ![dict size $routed_insertion]} {
  report_item 0 $level/liberty_arcs/$view_name/ports "$compared arcs and [dict size $routed_insertion] insertions compared" "every port"
}
puts "liberty_arcs: $level at $corner in $mode, $compared arcs of [dict size $routed] ports compared, listed in $arcs_file"
if {[llength $unconstrained]} {
  puts "liberty_arcs: no path on either side at [llength $unconstrained] arcs: [join $unconstrained {, }]"
}

exit [expr {$failures > 0}]
