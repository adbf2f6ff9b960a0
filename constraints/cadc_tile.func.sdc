# cadc_tile, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# scan_mode is static and low in functional mode.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The abstract views are written without drivers (CADC_ABSTRACT), because
# write_timing_model would add the clock driver's delay to every arc.
if { ![info exists ::env(CADC_ABSTRACT)] } {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.02 [all_outputs]

# Column bus
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4.4 [get_ports {col_valid col_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {col_valid col_data[*]}]

# Row bus, passed west to east
# Neighbouring tiles may see their clk up to 0.15 ns apart. The negative
# output minimum holds row_out 0.2 ns past the edge, so the next tile's
# input minimum of 0.05 ns survives that offset.
set_input_delay {*}$core -max 3.6 [get_ports row_in_*]
set_input_delay {*}$core -min 0.05 [get_ports row_in_*]
set_output_delay {*}$core -max 3.7 [get_ports row_out_*]
set_output_delay {*}$core -min -0.2 [get_ports row_out_*]

# Core scan chains, timed like the row bus between tiles
set_input_delay {*}$core -max 3.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0.05 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 3.7 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min -0.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# Feeders above the tile
set_input_delay {*}$core -max 3.0 [get_ports {coef_valid[*] coef_word[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {coef_valid[*] coef_word[*]}]
set_output_delay {*}$core -max 3.0 [get_ports {coef_credit[*] coef_busy[*] wb_valid[*] wb_word[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {coef_credit[*] coef_busy[*] wb_valid[*] wb_word[*]}]

# Pixel relay in strip B
set_output_delay {*}$core -max 3.0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pix_valid pix_data[*]}]

# Configuration ring and ring scan chain
# The tiles' ring_clk pins may be up to 0.5 ns apart, so the budgets of a
# hop add up to more than a period, and ring_out is held 0.6 ns.
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 25.6 [get_ports {ring_in_sync ring_in_data scan_in[4]}]
set_input_delay {*}$ring -min 0.1 [get_ports {ring_in_sync ring_in_data scan_in[4]}]
set_output_delay {*}$ring -max 25.6 [get_ports {ring_out_sync ring_out_data scan_out[4]}]
set_output_delay {*}$ring -min -0.6 [get_ports {ring_out_sync ring_out_data scan_out[4]}]

# Raw resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
# The resets are asynchronous at the pins. Each reaches only its two
# synchronizer flops here, so a bound of one clk period keeps them near the
# west edge.
set_max_delay -ignore_clock_latency 7.142 -from [get_ports {rst_n ring_rst_n}]
# Assertion is asynchronous and needs no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings
# clk and ring_clk are asynchronous, but no path in the tile joins them. The
# ring stage and the ring chain run on ring_clk alone.
