# cadc_top functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_mode low makes the clock mux pass clk and leaves the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low selects the functional data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Resets and scan ports get the same buffer and load as the other ports.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n ring_rst_n scan_mode scan_en scan_in[*] col_* row_* ring_in_*}]
set_load 0.010 [get_ports {clk ring_clk col_* row_* ring_in_* scan_in[*]}]
set_load 0.020 [get_ports {pix_* ring_out_* scan_out[*]}]

# Core clock interface
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.2 [get_ports col_*]
set_input_delay {*}$core -min 0.0 [get_ports col_*]
set_input_delay {*}$core -max 3.9 [get_ports row_*]
set_input_delay {*}$core -min 0.0 [get_ports row_*]
set_output_delay {*}$core -max 3.6 [get_ports pix_*]
set_output_delay {*}$core -min 0.0 [get_ports pix_*]

# Ring clock interface
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Resets
# rst_n and ring_rst_n are asynchronous. Every level releases them through its own synchronizer, so
# we bound the raw wire to one cycle of the reset's own clock and drop hold.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Scan ports
# With scan_en low the scan inputs reach only deselected scan data pins and the scan outputs carry no
# data. The tester holds them, so here they get a bound of one core cycle in place of the shift budget.
# The flow's own constraints give them the shift mode's hold budget instead (CADC_SCAN_HOLD), so
# that repair pads their short paths.
if { ![info exists ::env(CADC_SCAN_HOLD)] } {
  # One core cycle bounds the scan inputs' paths.
  set_max_delay 7.142 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # The tester holds the scan inputs, so they have no hold check.
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # One core cycle bounds the paths to the scan outputs.
  set_max_delay 7.142 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # Nothing samples the scan outputs in func, so they have no hold check.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# Clock domain crossings
# The set, access and clear handshakes carry held data behind a request that the core synchronizes.
# A bound of one core cycle has the data settled before the synchronized request can capture it,
# and hold has no meaning between the two asynchronous clocks.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledges, the core levels and the read data come back the same way, into two-flop
# synchronizers and registers that load on the synchronized acknowledge.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
