# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synth: $top into $out"

# Slow corner, LVT first
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(SYNTH_THREADS)

# Bar cells without a scan twin, latches and the platform's own list
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep every register as written, so that the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each unit as a module for counts by unit, optimized across the borders
set_keep_hierarchy -all -across

# Read the design, hardened blocks as black boxes
set boxes [lmap block $::env(SYNTH_BLOCKS) { list -blackbox $block }]
read_rtl -top $top -ignore_assertions {*}[concat {*}$boxes] {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Aim 5% past the layout's late derate, for the scan flops and the repair that the estimate does not see
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Keep instantiated clock gates, also one that is always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Build
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
