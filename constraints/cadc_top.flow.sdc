# cadc_top constraints for the implementation flow

source $::env(CADC_HOME)/constraints/cadc_top.func.sdc

# scan_en is free in the flow, so the shift paths between scan flops get their hold
# repair at the functional clock. It reaches every scan flop and all four tiles, up to
# 3.7 mm from its pin, and the tester sets it long before a capture edge, so it gets
# no external delay and the whole cycle for its tree.
unset_case_analysis [get_ports scan_en]
# It is timed from the clock edge and not from the registers' mean arrival.
# Counted from the mean arrival, the bound below would lose the core insertion
# (about 4.7 ns at slow) and repair would work on a static pin.
set_input_delay -clock clk 0.0 [get_ports scan_en]
set_max_delay -ignore_clock_latency 7.142 -from [get_ports scan_en]
# Its hold is that of a static pin.
set_false_path -hold -from [get_ports scan_en]
