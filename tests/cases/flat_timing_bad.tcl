# Runs clk at twice its rate, in func
create_clock -name clk -period 3.571 [get_ports clk]
set_propagated_clock [get_clocks clk]
puts [format "  fault: clk period %.3f ns" [get_property [get_clocks clk] period]]
