# Reference timing of a routed level for the hand-off constraints

set level $::env(REF_LEVEL)
set mode $::env(REF_MODE)
set corners $::env(REF_CORNERS)
set kit {slow SS typical TT fast FF}
puts "reference: $level in $mode mode at $corners"
foreach file [concat $::env(REF_DB) $::env(REF_SPEF) $::env(REF_SDC)] {
  if {![file readable $file]} {
    puts "FAIL  cannot read $file"
    exit 1
  }
}

# Load the corners as the flow's final report does, each with its own libraries
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(REF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REF_DB)
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(REF_SPEF)
  }
}
read_parasitics

# Read the constraints as sign-off reads them, behind the built tree, then the parasitics again for the port loads
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(REF_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Clock arrival at each budget's reference register, late for -max and early for -min
set file [open $::env(REF_OUT)_clocks.tsv w]
puts $file "level\tmode\tcorner\tclock\treference_pin\tlate_ps\tearly_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [at_mean_arrival $name]
  if {[llength $reference] != 4} {
    puts "FAIL  $name has no reference register: $reference"
    exit 1
  }
  set pin [lindex $reference 3]
  foreach corner $corners {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      puts "FAIL  cannot read the arrival of $name at [get_full_name $pin]: $text"
      exit 1
    }
    puts $file [join [list $level $mode [dict get $kit $corner] $name [get_full_name $pin] $late $early] \t]
    puts "reference: $name at [dict get $kit $corner] from [get_full_name $pin], late $late ps, early $early ps"
  }
}
close $file

# Worst slack of each port group at each corner
source [file join [file dirname [info script]] port_groups.tcl]
set scenes [concat {*}[lmap corner $corners { list $corner [dict get $kit $corner] }]]
write_port_slacks $level $mode $scenes $::env(REF_OUT)_slacks.tsv

# Again without the credit for the clock path that a port's register shares with the reference register.
# Budgets given as numbers leave no such path, so this is what the hand-off's constraints must reproduce.
set ::sta_crpr_enabled 0
write_port_slacks $level $mode $scenes $::env(REF_OUT)_slacks_no_crpr.tsv
