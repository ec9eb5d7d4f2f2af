# Equalizer tile, scan shift

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set tile [at_mean_arrival clk]

# North inputs from the middle registers of the north band, up to 240 um of repeated M6 away
set north_in [get_ports {first_slot smp_valid smp_data[*] ref_cos[*] ref_sin[*] cup_row[*] cup_data[*] gat_sel gat_row[*]}]
set_input_delay {*}$tile -max 250 $north_in
set_input_delay {*}$tile -min 0 $north_in

# Reset, which crosses the block from the west region
set_input_delay {*}$tile -max 390 [get_ports rst_n]
set_input_delay {*}$tile -min 0 [get_ports rst_n]

# Gather output to the OR register of the north band
set_output_delay {*}$tile -max 260 [get_ports {gat_data[*]}]
set_output_delay {*}$tile -min 0 [get_ports {gat_data[*]}]

# West lanes and scan inputs, from the west neighbor across the channel or from tile 7 across the block
set west_in [get_ports {west_valid* west_data* scan_in[*]}]
set_input_delay {*}$tile -max 590 $west_in
set_input_delay {*}$tile -min 0 $west_in

# East lanes and scan outputs, which must hold 20 ps past the edge for the neighbor's skew
set east_out [get_ports {east_valid* east_data* scan_out[*]}]
set_output_delay {*}$tile -max 590 $east_out
set_output_delay {*}$tile -min -20 $east_out

# Soft values, straight down to the block's soft-value port
set soft [get_ports {soft_valid soft_data[*]}]
set_output_delay {*}$tile -max 460 $soft
set_output_delay {*}$tile -min -15 $soft
