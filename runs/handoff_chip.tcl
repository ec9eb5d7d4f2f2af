# Integration notes' exceptions on a chip of one block

# Read the kit's libraries of one corner, the macros' and tile's views, the block's netlist and the chip
foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PROBE_NETLIST)
read_verilog $::env(PROBE_CHIP)
link_design chip

# Clock the chip at the block's own periods
create_clock -name core_clk -period 888.889 [get_ports clk]
create_clock -name ahb_clk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
read_spef -path u_rxeq $::env(PROBE_SPEF)

# Crossings without the notes' lines
report_checks -from [get_clocks core_clk] -to [get_clocks ahb_clk] -format end -group_path_count 3
report_checks -from [get_clocks ahb_clk] -to [get_clocks core_clk] -format end -group_path_count 3

# The notes' lines, then the crossings and the reset path again
source $::env(PROBE_SDC)
puts "chip: into_hclk [llength $into_hclk] pins, into_clk [llength $into_clk] pins"
report_checks -from [get_clocks core_clk] -to [get_clocks ahb_clk] -format end -group_path_count 3
report_checks -from [get_clocks ahb_clk] -to [get_clocks core_clk] -format end -group_path_count 3
report_checks -through [get_pins u_rxeq/rst_n] -format end
set endpoints 0
foreach path [find_timing_paths -from [get_clocks ahb_clk] -to [get_clocks core_clk] -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  incr endpoints
}
puts "chip: $endpoints endpoints reached from ahb_clk in the core_clk domain"
