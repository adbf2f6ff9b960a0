# cadc_top scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
# The clock mux passes ring_clk to the core tree and the tiles' clk pins, so ring_clk is the only clock.
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_mode high selects ring_clk at the clock mux, opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high makes every scan flop take its scan data input.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Resets and functional ports get the same buffer and load as the scan ports.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n ring_rst_n scan_mode scan_en scan_in[*] col_* row_* ring_in_*}]
set_load 0.010 [get_ports {clk ring_clk col_* row_* ring_in_* scan_in[*]}]
set_load 0.020 [get_ports {pix_* ring_out_* scan_out[*]}]

# Ring clock interface
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[*] ring_in_*}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[*] ring_in_*}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[*] ring_out_*}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[*] ring_out_*}]

# Functional ports
# The tester neither drives nor samples the column bus, row control and pixel ports while it shifts,
# so they keep a bound of one shift cycle and no budget.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {col_* row_*}]
set_false_path -hold -from [get_ports {col_* row_*}]
set_max_delay 50.0 -ignore_clock_latency -to [get_ports pix_*]
set_false_path -hold -to [get_ports pix_*]

# Resets
# scan_mode bypasses the synchronizers, so both raw resets reach the registers directly. They stay
# asynchronous to the shift clock and keep a bound of one shift cycle with hold dropped.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
