source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test control
# scan_mode is high through shift and capture, so the ring registers run on clk and the resets bypass
# their synchronisers. scan_en is left free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# clk: every data port
# ring_clk carries no clock in this mode because the clock mux selects clk, so it takes the input
# budget of the other pins
set core [at_mean_arrival clk]
set inputs [get_ports {ring_clk rst_n ring_rst_n scan_en scan_in[*] pixel_in_valid pixel_in_data[*] result_ready
  halo_west_in_valid halo_west_in_data[*] halo_west_out_ready halo_east_in_valid halo_east_in_data[*]
  halo_east_out_ready ring_in_valid ring_in_data[*]}]
set_input_delay {*}$core -max 18.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 22.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
