# Hold paths through the hold buffers of a top stage

set nldm $::env(PLATFORM_DIR)/lib/NLDM
puts "hold_paths: $::env(HOLD_DB)"

# Read both corners as the stage reads them
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach {corner kit view} {slow SS slow fast FF fast} {
  foreach vt {LVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$date.lib*] 0]
    }
  }
  read_liberty -corner $corner $nldm/fakeregfile_64x64.lib
  read_liberty -corner $corner $nldm/fakeram_256x64.lib
  read_liberty -corner $corner [string map [list @ $view] $::env(HOLD_BLOCK_LIBS)]
}
read_db $::env(HOLD_DB)
source $::env(HOLD_WIRE_RC)

# Take the extracted wires where given, otherwise the placement's estimate of the clock tree stage
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# Constrain behind the built tree, as the stage does
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# Chain the hold buffers into runs, each the only load of the one before
set block [ord::get_db_block]
set next [dict create]
set holds [dict create]
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    dict set holds [$inst getName] $inst
  }
}
dict for {name inst} $holds {
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
    set load [[lindex $loads 0] getInst]
    if {[dict exists $holds [$load getName]]} {
      dict set next $name [$load getName]
    }
  }
}
set heads [lsort [lmap name [dict keys $holds] { expr {$name in [dict values $next] ? [continue] : $name} }]]
puts "hold_paths: [dict size $holds] hold buffers in [llength $heads] runs"

# Time through the heads of another stage's runs where they are given
if {[info exists ::env(HOLD_THROUGH)] && $::env(HOLD_THROUGH) ne ""} {
  set heads [lmap name [split [string trim [read [open $::env(HOLD_THROUGH)]]] \n] { lindex $name 0 }]
  puts "hold_paths: timing through [llength $heads] cells of $::env(HOLD_THROUGH)"
}

# Split the worst hold path at each corner into its parts, in ps
proc path_parts {pin scene} {
  set ends [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    return [lrepeat 10 -]
  }
  set end [lindex $ends 0]
  set points [$end points]
  set launch [expr {[[lindex $points 0] arrival] * 1e12}]
  set buffers 0.0
  set count 0
  set input 0.0
  foreach point $points {
    set name [get_full_name [$point pin]]
    if {[regexp {(^|/)hold\d+/A$} $name]} {
      set input [$point arrival]
    } elseif {[regexp {(^|/)hold\d+/Y$} $name]} {
      set buffers [expr {$buffers + ([$point arrival] - $input) * 1e12}]
      incr count
    }
  }
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  list [format %.2f [expr {[$end slack] * 1e12}]] [format %.2f [expr {$arrival - $buffers - $required}]] \
    [get_full_name [$end startpoint]] [get_full_name [$end pin]] [format %.2f $launch] \
    [format %.2f [expr {$arrival - $launch - $buffers}]] [format %.2f $buffers] $count \
    [format %.2f $capture] [format %.2f [expr {$required - $capture}]]
}

# Write one line a run: its cells, then each corner's slack, slack without hold buffers, ends and parts
set out [open $::env(HOLD_OUT) w]
set fields {slack bare start end launch data buffers count capture check}
puts $out [join [concat head cells [lmap field $fields { string cat ff_ $field }] [lmap field $fields { string cat ss_ $field }]] \t]
set done 0
foreach head $heads {
  set pin [get_pins -quiet $head/Y]
  if {[llength $pin] != 1} {
    continue
  }
  set cells [list $head]
  while {[dict exists $next [lindex $cells end]]} {
    lappend cells [dict get $next [lindex $cells end]]
  }
  puts $out [join [concat $head [join $cells ,] [path_parts $pin fast] [path_parts $pin slow]] \t]
  if {[incr done] % 500 == 0} {
    puts "hold_paths: $done runs"
  }
}
close $out
puts "hold_paths: $done runs timed in $::env(HOLD_OUT)"
