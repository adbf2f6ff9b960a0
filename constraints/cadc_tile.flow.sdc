# cadc_tile, constraints for the implementation flow

source $::env(CADC_HOME)/constraints/cadc_tile.func.sdc

# Scan enable
# scan_en is left free in the flow, so that the shift paths between scan
# flops get their hold repair at the functional clock.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports scan_en]
# scan_en changes only between shift and capture, never at speed. A bound
# of one clk period on its tree to the flops of both clocks stands in for
# the shift budget.
set_max_delay -ignore_clock_latency 7.142 -from [get_ports scan_en]
# Its hold is that of a static pin.
set_false_path -hold -from [get_ports scan_en]

# Hold of the hop outputs
# The flow holds the chain and ring outputs well past their budgets (-0.2
# and -0.6 ns), because extraction after routing took up to 0.1 ns off the
# repaired hold of these long nets.
set_output_delay {*}[at_mean_arrival clk] -min -1.1 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min -1.2 [get_ports {ring_out_sync ring_out_data scan_out[4]}]
