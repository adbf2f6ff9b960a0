# cadc_tile, scan shift mode

source /opt/signoff/sdc.tcl

# Clock
# The top's clock mux drives the tile's clk pin from ring_clk in this mode,
# so both pins carry the one shift clock.
create_clock -name ring_clk -period 50.0 [get_ports {ring_clk clk}]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# scan_mode is static and high: clock gates open, reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# Scan chains and ring
# A hop's two budgets make up more than the 50 ns shift period, as in
# functional mode. The minimums follow the offset of the pins that clock each
# chain: 0.15 ns between the tiles' clk pins for the four core chains and
# 0.5 ns between their ring_clk pins for the ring and its chain.
set shift [at_mean_arrival ring_clk]
set_input_delay {*}$shift -max 25.6 [get_ports {scan_in[*] ring_in_sync ring_in_data}]
set_input_delay {*}$shift -min 0.05 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$shift -min 0.1 [get_ports {scan_in[4] ring_in_sync ring_in_data}]
set_output_delay {*}$shift -max 25.6 [get_ports {scan_out[*] ring_out_sync ring_out_data}]
set_output_delay {*}$shift -min -0.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$shift -min -0.6 [get_ports {scan_out[4] ring_out_sync ring_out_data}]

# Functional ports, held to their functional budgets against the shift clock
set_input_delay {*}$shift -max 4.4 [get_ports {col_valid col_data[*]}]
set_input_delay {*}$shift -min 0.0 [get_ports {col_valid col_data[*]}]
set_input_delay {*}$shift -max 3.6 [get_ports row_in_*]
set_input_delay {*}$shift -min 0.05 [get_ports row_in_*]
set_output_delay {*}$shift -max 3.7 [get_ports row_out_*]
set_output_delay {*}$shift -min -0.2 [get_ports row_out_*]
set_input_delay {*}$shift -max 3.0 [get_ports {coef_valid[*] coef_word[*]}]
set_input_delay {*}$shift -min 0.0 [get_ports {coef_valid[*] coef_word[*]}]
set_output_delay {*}$shift -max 3.0 [get_ports {coef_credit[*] coef_busy[*] wb_valid[*] wb_word[*] pix_valid pix_data[*]}]
set_output_delay {*}$shift -min 0.0 [get_ports {coef_credit[*] coef_busy[*] wb_valid[*] wb_word[*] pix_valid pix_data[*]}]

# Raw resets
set_input_delay {*}$shift 0.0 [get_ports {rst_n ring_rst_n}]
# With the synchronizers bypassed, each reset pin reaches every register of
# its domain asynchronously. The bound covers its buffer tree across the tile.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n ring_rst_n}]
# Assertion is asynchronous and needs no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
