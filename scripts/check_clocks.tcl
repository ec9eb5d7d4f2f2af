# Clock insertion and skew

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
puts "clock_tree: $level, $mode mode at $corner"
source [file join [file dirname [info script]] read_layout.tcl]

# Read the mode's constraints behind the built tree, so that port budgets count from its mean arrival
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# Flops of the clock, without the macros, whose clock pins are no sinks of the tree
set name $::env(CHECK_CLOCK)
set macros [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : ""}]
set sinks {}
set unclocked 0
foreach pin [all_registers -edge_triggered -rise_clock $name -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
    continue
  }
  lappend sinks [list $arrival [get_full_name $pin]]
}

# Count the flops that no clock reaches
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -edge_triggered -rise_clock $clock]]
  incr clocked [llength [all_registers -edge_triggered -fall_clock $clock]]
}
set flops [llength [all_registers -edge_triggered]]
incr unclocked [expr {max(0, $flops - $clocked)}]
report_item [expr {[llength $sinks] > 0 && $unclocked == 0}] $level/clock_tree/sinks/$mode/$corner \
  "$unclocked flops without a clock arrival, [llength $sinks] on $name" 0
if {![llength $sinks]} {
  exit 1
}

# Take insertion and skew from the late arrivals. Early against late would count the derates' 10% as skew.
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest first
lassign [lindex $sinks end] latest last
puts "clock_tree: earliest $first"
puts "clock_tree: latest $last"
set limit $::env(CHECK_INSERTION)
report_item [expr {$latest <= $limit}] $level/clock_tree/insertion/$mode/$corner [format "%.1f ps" $latest] "$limit ps"
set limit $::env(CHECK_SKEW)
report_item [expr {$latest - $earliest <= $limit}] $level/clock_tree/skew/$mode/$corner \
  [format "%.1f ps, %.1f to %.1f ps" [expr {$latest - $earliest}] $earliest $latest] "$limit ps"

# Take a clock-path slew limit from the constraints
set slew_limit ""
foreach sdc $::env(CHECK_SDC) {
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match "*-clock_path*" $line]} {
      continue
    }
    foreach word [regexp -all -inline {\S+} $line] {
      if {[string is double -strict $word]} {
        set slew_limit $word
        break
      }
    }
  }
  close $file
}

# Hold every pin that carries a clock to it, from the port through buffers and gates to the flops
if {$slew_limit eq ""} {
  puts "clock_tree: the constraints set no clock-path slew limit, so clock slew is not judged"
} else {
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [lmap pin [get_pins -hierarchical *] { expr {[llength [get_property $pin clocks]] ? $pin : [continue]} }]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts "clock_tree: slowest edge at $worst_pin"
  report_item [expr {[llength $pins] > 0 && $over == 0}] $level/clock_tree/clock_slew/$mode/$corner \
    [format "%.1f ps, %d of %d clock pins over" $worst $over [llength $pins]] "$slew_limit ps"
}

exit [expr {$failures > 0}]
