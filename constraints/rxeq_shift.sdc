# Receive equalizer, scan shift

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan_en high while shifting
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate to 10% on the SRAMs, whose Liberty has only a typical corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# Tiles
# Hold the top bits of the tiles' two power terms in their gather output at 0. The terms never reach 128,
# so the bits are constant inside the tile, and its views carry no arc for them.
set gather_width [llength [get_pins {g_tile[0].u_tile/gat_data[*]}]]
set taps [expr {($gather_width - 29) / 32}]
set power_top_bits [list [expr {32 * $taps + 7}] [expr {32 * $taps + 15}]]
set_case_analysis 0 [get_pins [lmap bit $power_top_bits { string cat "g_tile\[*\].u_tile/gat_data\[" $bit "\]" }]]

# Compute scan chains and data ports
set compute [at_mean_arrival clk]
set compute_in [get_ports {smp_valid smp_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_out [get_ports {soft_valid soft_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$compute -max 3000 $compute_in
set_input_delay {*}$compute -min 0 $compute_in
set_output_delay {*}$compute -max 3000 $compute_out
set_output_delay {*}$compute -min 0 $compute_out

# Fabric scan chain and AHB-Lite port
set fabric [at_mean_arrival hclk]
set fabric_in [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready hresetn scan_in[7]}]
set fabric_out [get_ports {ahb_readyout ahb_rdata[*] ahb_resp scan_out[7]}]
set_input_delay {*}$fabric -max 3000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 3000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Bound crossings into hclk by one compute period, as each enters an rxeq_sync or is held by the handshake.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Drop their hold checks, since the receiving side samples them only once they are stable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Bound crossings into clk by one compute period, as each enters an rxeq_sync or is held by the handshake.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Drop their hold checks, since the receiving side samples them only once they are stable.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound rst_n by one compute period, as it only clears the reset synchronizer.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_n]
# Drop its removal check, since the synchronizer's second stage absorbs a release close to the edge.
set_false_path -hold -from [get_ports rst_n]
