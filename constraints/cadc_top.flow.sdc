# cadc_top constraints for the implementation flow

set ::env(CADC_SCAN_HOLD) 1
source $::env(CADC_HOME)/constraints/cadc_top.func.sdc

# Scan ports
# Sign-off's shift mode times them against ring_clk at the registers' mean arrival, which the
# trees make the same as clk's. Here they get that hold budget against both clocks and no setup
# budget, so that repair pads the paths from scan_in to the first flop of each chain and from
# the last flop to scan_out.
foreach clock {clk ring_clk} {
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports {scan_in[*]}]
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports {scan_out[*]}]
}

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

# Crossings in shift
# In shift the clock mux drives the core tree from ring_clk, so the paths between
# the core and the ring registers are paths of one clock there, and sign-off times
# their hold. Here they keep a hold check between clk and ring_clk, edge against
# edge, so that repair pads them. Into the core the check gets 0.25 ns more, as
# ring_clk reaches the mux that much later than clk does.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_clock_uncertainty -hold -from [get_clocks ring_clk] -to [get_clocks clk] 0.3
