# Top netlist and outline

# Take the router's own settings, which the database keeps for the later stages
if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}

source [file join [file dirname [info script]] outline.tcl]
