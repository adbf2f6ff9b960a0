# After the tree: the ring delay, the constraints again, then setup and hold repair

source $::env(CADC_HOME)/flow/common/clock_delay.tcl

# Ring delay
# In shift, the top drives the clk pin from ring_clk as well, so the ring
# stage must see its clock at the core registers' mean arrival, or ring_out
# misses its hold budget. Delay cells go at the ring_clk pin.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_pins [all_registers -clock [get_clocks clk] -clock_pins]
set ring_pins [all_registers -clock [get_clocks ring_clk] -clock_pins]
set ring_net [[$block findBTerm ring_clk] getNet]
set pin_box [[$block findBTerm ring_clk] getBBox]
set core_area [$block getCoreArea]
set dbu [$block getDefUnits]
clock_delay::insert $ring_net [$ring_net getITerms] $ring_pins \
  [clock_delay::mean_arrival $core_pins] ring_clock_delay \
  [expr { [$core_area xMin] / double($dbu) + 2.0 }] [expr { [$pin_box yMin] / double($dbu) }]
source $::env(CADC_HOME)/flow/common/supplies.tcl
detailed_placement

# Constraints again
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CADC_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(CADC_HOME)/flow/common/supplies.tcl
