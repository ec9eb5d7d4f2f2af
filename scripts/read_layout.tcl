# Routed level for timing

set failures 0
proc report_item {ok key figure limit} {
  puts [format "%-5s %s  %s (limit %s)" [expr {$ok ? "ok" : "FAIL"}] $key $figure $limit]
  if {!$ok} {
    incr ::failures
  }
}

# Stop at the first input that is missing, so that nothing is judged on part of the design
foreach variable {CHECK_LIBS CHECK_DEF CHECK_LEFS CHECK_NETLISTS CHECK_SPEF CHECK_BLOCK_SPEF} {
  if {![info exists ::env($variable)]} {
    set ::env($variable) ""
  }
}
set inputs [concat $::env(CHECK_LIBS) $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_NETLISTS) $::env(CHECK_SPEF)]
foreach {block spef} $::env(CHECK_BLOCK_SPEF) {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL  cannot read $file"
    exit 1
  }
}

# Cell libraries of the corner ahead of the macros', since the first one read sets the time unit
puts "read: [llength $::env(CHECK_LIBS)] Liberty files"
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# Read a level alone from its DEF, or link the levels' netlists from Liberty alone so that each block keeps its path
if {$::env(CHECK_DEF) ne ""} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  puts "read: $::env(CHECK_DEF)"
  read_def $::env(CHECK_DEF)
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    puts "read: $netlist"
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
}

# Read the level's parasitics, then each hardened block's under every instance of it.
# A set_load that follows a read is timed wrongly until the file is read again, so this runs again after the constraints.
proc read_parasitics {} {
  foreach spef $::env(CHECK_SPEF) {
    read_spef $spef
  }
  foreach {block spef} $::env(CHECK_BLOCK_SPEF) {
    foreach inst [get_cells -filter "ref_name == $block" *] {
      read_spef -path [get_full_name $inst] $spef
    }
  }
}

# Count loaded nets without parasitics, leaving out outputs that drive nothing
proc unannotated_nets {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set count 0
  set listing 0
  foreach line [split $text \n] {
    if {[string match "Found * unannotated drivers." $line]} {
      set listing 1
      continue
    }
    if {[string match "Found *" $line]} {
      set listing 0
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }

    # Count a driver that cannot be found again, since its loads are unknown
    if {$driver eq ""} {
      incr count
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      incr count
    }
  }
  return $count
}
