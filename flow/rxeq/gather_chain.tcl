# Gather chain

# Synthesis merges the OR of the eight tiles' gather outputs into wide gates beside its register, so that
# the 1,256 wires of the eight tiles converge there and overfill the north band. Rebuild each bit as a
# chain of two-input gates from tile 7 to tile 0 and the register. Every hop is then one tile long, and
# the band carries one copy of the bus. The gates are kept from repair, which would merge them again.

namespace eval gather {
  variable block [ord::get_db_block]
  variable or2 [[ord::get_db] findMaster OR2x6_ASAP7_75t_L]

  proc is_or {inst} {
    regexp {^OR[2-5]x} [[$inst getMaster] getName]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # Collect the OR gates behind a net, stopping at the tiles' outputs
  proc cone_of {net gates_name leaves_name} {
    upvar $gates_name gates $leaves_name leaves
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend leaves $net
      return 1
    }
    if {![is_or $inst] || [llength [$net getITerms]] != 2} {
      return 0
    }
    lappend gates $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![cone_of [$iterm getNet] gates leaves]} {
        return 0
      }
    }
    return 1
  }

  # Index the tiles' gather outputs by net
  set tile_of [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxeq_tile"} {
      continue
    }
    regexp {(\d+)} [$inst getName] -> slot
    foreach iterm [$inst getITerms] {
      if {[string match gat_data* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict set tile_of [[$iterm getNet] getName] $slot
      }
    }
  }

  # Join two nets through a new gate, driving the given net or a new one
  proc join_or {name a b {out ""}} {
    variable block
    variable or2
    set gate [odb::dbInst_create $block $or2 $name]
    if {$out eq ""} {
      set out [odb::dbNet_create $block ${name}_output]
    }
    [$gate findITerm A] connect $a
    [$gate findITerm B] connect $b
    [$gate findITerm Y] connect $out
    $gate setDoNotTouch 1
    return $out
  }

  # Find the gather input register, before any cell is replaced
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_transport/gat_in\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bit]} {
      lappend registers $bit $inst
    }
  }

  set chained 0
  set removed 0
  set kept 0
  foreach {bit inst} $registers {
    set root [[$inst findITerm D] getNet]
    set gates {}
    set leaves {}
    if {![cone_of $root gates leaves] || [llength $leaves] != 8} {
      incr kept
      continue
    }
    set slots [dict create]
    foreach net $leaves {
      if {[dict exists $tile_of [$net getName]]} {
        dict set slots [dict get $tile_of [$net getName]] $net
      }
    }
    if {[dict size $slots] != 8} {
      incr kept
      continue
    }

    # Remove the merged gates and the nets between them
    set inner {}
    foreach gate $gates {
      set out [[$gate findITerm Y] getNet]
      if {$out ne $root} {
        lappend inner $out
      }
      odb::dbInst_destroy $gate
      incr removed
    }
    foreach net $inner {
      odb::dbNet_destroy $net
    }

    # Chain the tiles from 7 down to 0, one gate beside each tile, and end at the register
    set net [dict get $slots 7]
    for {set slot 6} {$slot > 0} {incr slot -1} {
      set net [join_or u_transport/gather_chain_${bit}_$slot $net [dict get $slots $slot]]
    }
    join_or u_transport/gather_chain_${bit}_0 $net [dict get $slots 0] $root
    incr chained
  }
  puts "netlist: gather chained on $chained bits, $removed merged gates replaced by [expr {7 * $chained}], $kept bits left as they were"
}
