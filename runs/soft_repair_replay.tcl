# Placement repair replay, soft-value outputs

# Read the libraries of both corners, the database before the placement's repair and its constraints
define_corners slow fast
foreach corner {slow fast} variable {REPLAY_SLOW_LIBS REPLAY_FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPLAY_DB)
read_sdc $::env(REPLAY_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $::env(DONT_USE_CELLS)
puts "replay: read $::env(REPLAY_DB)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPLAY_OUT) w]
puts $out "step\tport\tport_x\tcell\tmaster\tx\ty"

# Write the cells between each soft-value port and its tile pin
proc chains {step} {
  global block dbu out
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match soft_* $port]} {
      continue
    }
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        break
      }
      lassign [$driver getLocation] x y
      puts $out [format "%s\t%s\t%.3f\t%s\t%s\t%.3f\t%.3f" $step $port $port_x [$driver getName] \
        [[$driver getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr count
      set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    }
  }
  puts "replay: $step, $count cells on the soft-value paths"
}
chains resized

# Repair setup as the placement does, then legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 100 -skip_last_gasp
chains repaired

detailed_placement
chains legalized
close $out
puts "replay: wrote $::env(REPLAY_OUT)"
