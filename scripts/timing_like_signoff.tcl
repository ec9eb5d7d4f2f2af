# One corner timed as sign-off sets up its timer

set corner $::env(CORR_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
puts "timing_like_signoff: $corner from $::env(CORR_DB) with [file tail $::env(CORR_SPEF)]"

# Read RVT ahead of LVT, the sequential libraries as sign-off rewrites them, the SRAMs and the tile's view
foreach vt {RVT LVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    if {$group eq "SEQ"} {
      read_liberty $::env(CORR_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_$date.lib
    } else {
      read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
  }
}
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeram_256x64.lib
read_liberty $::env(CORR_TILE_VIEWS)/rxeq_tile_$role.lib
read_db $::env(CORR_DB)

# Read the parasitics under the file's own divider. Names of the flat layout hold slashes, so a file
# written with "/" as divider must be given as a copy that declares another one.
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CORR_SPEF)] 1]
  read_spef $::env(CORR_SPEF)
  sta::set_path_divider /
}
read_parasitics

# Constrain behind the built tree, with clocks propagated and on-chip variation
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) func
set here [pwd]
cd [file dirname [file dirname [file normalize [info script]]]]
source constraints/rxeq_func.sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_parasitics

if {[info exists ::env(CORR_CALC)] && $::env(CORR_CALC) ne ""} {
  set_delay_calculator $::env(CORR_CALC)
  puts "timing_like_signoff: delay calculator $::env(CORR_CALC)"
}
source [file join [file dirname [info script]] compare_timers.tcl]
