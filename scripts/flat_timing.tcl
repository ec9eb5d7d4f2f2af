# Flat setup and hold

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
puts "flat_timing: $level, $mode mode at $corner"
source [file join [file dirname [info script]] read_layout.tcl]

# Read the mode's constraints behind the built tree, so that port budgets count from its mean arrival
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# Every loaded net must carry parasitics, or a block's file went under the wrong path
set missing [unannotated_nets]
report_item [expr {$missing == 0}] $level/flat_timing/parasitics/$mode/$corner "$missing loaded nets without parasitics" 0

# Write the worst paths of each side
set out $::env(CHECK_OUT)
file mkdir $out
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 >> $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $out/hold_${mode}_$corner.rpt

# Judge the worst slack of each side, which must be a number
foreach {side delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  set found [expr {[string is double -strict $slack] && abs($slack) < 1e9}]
  if {$found} {
    # One path comes from each group, so take the one with the least slack
    set paths [lmap path [find_timing_paths -path_delay $delay -group_path_count 1] { list [get_property $path slack] $path }]
    set path [lindex [lsort -real -index 0 $paths] 0 1]
    puts "flat_timing: worst $side path ends at [get_full_name [get_property $path endpoint]]"
    set figure [format "%.1f ps" $slack]
  } else {
    set figure "no path"
  }
  report_item [expr {$found && $slack >= 0}] $level/flat_timing/$side/$mode/$corner $figure "0 ps"
}
puts "flat_timing: paths in $out/setup_${mode}_$corner.rpt and $out/hold_${mode}_$corner.rpt"

exit [expr {$failures > 0}]
