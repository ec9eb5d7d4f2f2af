# Layout netlist

read_db $::env(LAYOUT_DB)

# Leave out the tap cells, which have no function
set taps [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  expr {[string match TAPCELL* $master] ? $master : [continue]}
}]]
write_verilog -remove_cells $taps $::env(LAYOUT_VERILOG)
puts "verilog: wrote $::env(LAYOUT_VERILOG)"
