source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 7.27 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test control
# scan_mode and scan_en are low in functional operation, so the reset synchronisers and the ring clock
# mux take their functional inputs and every scan flop its functional data. Scan paths are timed in shift.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# clk: pixel link
set core [at_mean_arrival clk]
set pixel_inputs [get_ports {pixel_in_valid pixel_in_data[*]}]
set_input_delay {*}$core -max 3.3 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 3.6 [get_ports pixel_in_ready]
set_output_delay {*}$core -min 0.0 [get_ports pixel_in_ready]

# clk: result link
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core -max 3.6 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs
set_input_delay {*}$core -max 3.3 [get_ports result_ready]
set_input_delay {*}$core -min 0.0 [get_ports result_ready]

# clk: halo links
set halo_inputs [get_ports {halo_west_in_valid halo_west_in_data[*] halo_west_out_ready
  halo_east_in_valid halo_east_in_data[*] halo_east_out_ready}]
set halo_outputs [get_ports {halo_west_in_ready halo_west_out_valid halo_west_out_data[*]
  halo_east_in_ready halo_east_out_valid halo_east_out_data[*]}]
set_input_delay {*}$core -max 3.3 $halo_inputs
set_input_delay {*}$core -min 0.0 $halo_inputs
set_output_delay {*}$core -max 4.0 $halo_outputs
set_output_delay {*}$core -min 0.0 $halo_outputs

# clk: scan ports
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 3.3 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 3.6 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# ring_clk: ring link
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 24.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# resets
# rst_n and ring_rst_n assert asynchronously and are released through their own reset synchronisers,
# so the path to the first stages is bounded to one core period instead of timed to a clock edge
set_input_delay {*}$core -max 3.3 [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 7.27 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk crossings
# request and acknowledge pass through two-stage synchronisers, and the address and data hold registers
# change only while both are low, so these paths need only settle within one core period. Hold is not
# meaningful between unrelated clocks.
set_max_delay -ignore_clock_latency 7.27 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# the acknowledge and the configuration reset enter the ring domain through synchronisers, with the
# same one core period bound
set_max_delay -ignore_clock_latency 7.27 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
