source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 7.27 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# pixel input
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.3 [get_ports {pixel_in_valid pixel_in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pixel_in_valid pixel_in_data[*]}]
set_output_delay {*}$core -max 3.6 [get_ports pixel_in_ready]
set_output_delay {*}$core -min 0.0 [get_ports pixel_in_ready]

# results
set_output_delay {*}$core -max 3.6 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {result_valid result_data[*]}]
set_input_delay {*}$core -max 3.3 [get_ports result_ready]
set_input_delay {*}$core -min 0.0 [get_ports result_ready]

# halo links
set halo_inputs [get_ports {halo_*_in_valid halo_*_in_data[*] halo_*_out_ready}]
set halo_outputs [get_ports {halo_*_out_valid halo_*_out_data[*] halo_*_in_ready}]
set_input_delay {*}$core -max 3.3 $halo_inputs
set_input_delay {*}$core -min 0.0 $halo_inputs
set_output_delay {*}$core -max 4.0 $halo_outputs
set_output_delay {*}$core -min 0.0 $halo_outputs

# ring link
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 24.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# resets
# both resets assert asynchronously and are released through their own synchronisers,
# so only a bound on the path into the first stages is kept and hold is not checked
set_max_delay -ignore_clock_latency 7.27 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 7.27 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring and core crossings
# the configuration handshake passes through tdp_sync in both directions and the address and data
# hold registers change only while request and acknowledge are low, so a one-period bound replaces the timed path
set_max_delay -ignore_clock_latency 7.27 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.27 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# scan ports
# scan_in and scan_out only carry data in shift, where they are timed
set_input_delay {*}$core -max 3.3 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.6 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
