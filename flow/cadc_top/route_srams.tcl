# After global routing: SRAM clock pins level with each other on the global
# routes, then the tile pins, the groups and repair

source $::env(CADC_HOME)/flow/cadc_top/clock_groups.tcl
source $::env(CADC_HOME)/flow/cadc_top/clock_balance.tcl
source $::env(CADC_HOME)/flow/cadc_top/sram_clock.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
sram_clock::level {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  global_route -start_incremental
}
source $::env(CADC_HOME)/flow/common/supplies.tcl
detailed_placement
global_route -end_incremental

source $::env(CADC_HOME)/flow/cadc_top/route_repair.tcl
