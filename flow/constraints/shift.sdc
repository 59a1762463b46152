source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# every port
set core [at_mean_arrival clk]
set inputs [get_ports {pixel_in_valid pixel_in_data[*] result_ready halo_*_in_valid halo_*_in_data[*]
  halo_*_out_ready ring_in_valid ring_in_data[*] scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$core -max 18.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 22.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# resets
# scan_mode bypasses the reset synchronisers, so the resets are held inactive while shifting
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]
