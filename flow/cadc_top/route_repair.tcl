# After global routing and its antenna repair: clock groups balanced again, then repair
#
# The flow's own repair at this stage is switched off (SKIP_INCREMENTAL_REPAIR),
# because it would pad hold on clocks that are about to move, and because its
# antenna diodes came after it. They sat on nets that cross the die and left 25
# pins over the slew limit at sign-off, so repair comes here, with them in place.

source $::env(CADC_HOME)/flow/cadc_top/clock_groups.tcl
source $::env(CADC_HOME)/flow/cadc_top/clock_balance.tcl

# Parasitics of the global routes
# Every net that an edit touches stays marked in the estimate until a placement
# estimate clears the marks, and the next repair stops on them with EST-0104.
# The global-route estimate alone leaves them, so each one follows a placement
# estimate here.
proc estimate_routes { } {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

proc route_changes { } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_routes
}

# Clock groups on global routes
# The placement estimate of the clock wires gave the long trees 0.4 ns more than
# global routing and 0.7 ns more than the routed layout, while groups made of
# delay cells kept their arrival.
set_propagated_clock [all_clocks]
estimate_routes
global_route -start_incremental
set refresh {
  detailed_placement
  global_route -end_incremental
  estimate_routes
  global_route -start_incremental
}
foreach pin {clk ring_clk} {
  clock_balance::level [clock_groups::tile_pin_drivers $pin] $refresh
}
clock_balance::run [clock_groups::find] $refresh
source $::env(CADC_HOME)/flow/common/supplies.tcl
detailed_placement
global_route -end_incremental
estimate_routes

# Repair
# Legalizing the hold buffers moves their neighbours by up to 13 um, which left
# 0.045 ns of hold on the new routes, so hold gets a second round.
repair_design_helper
route_changes
repair_timing_helper
route_changes
repair_timing_helper -hold
route_changes
check_placement -verbose
source $::env(CADC_HOME)/flow/common/supplies.tcl
estimate_routes
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
