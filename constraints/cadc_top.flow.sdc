# cadc_top constraints for the implementation flow

source $::env(CADC_HOME)/constraints/cadc_top.func.sdc

# scan_en is free in the flow, so the shift paths between scan flops get their hold
# repair at the functional clock. It reaches every scan flop and all four tiles, up to
# 3.7 mm from its pin, and the tester sets it long before a capture edge, so it gets
# no external delay and the whole cycle for its tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
