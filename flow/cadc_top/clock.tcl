# After the tree: tile pins driven, each group delayed to one arrival, then the constraints again and repair

source $::env(CADC_HOME)/flow/cadc_top/clock_groups.tcl
source $::env(CADC_HOME)/flow/cadc_top/clock_balance.tcl

set_propagated_clock [all_clocks]

# Tile clock pins
# A leaf of the tree drove each tile pin over up to 30 um of wire, and the slow
# edge there made the tile's own latency 1.26 ns where its view gives 1.0 ns.
clock_groups::drive_tile_pins
source $::env(CADC_HOME)/flow/common/supplies.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Tile pins level with each other
# The tree of the tile pins spans 2.8 mm and brought them in up to 0.4 ns apart.
foreach pin {clk ring_clk} {
  clock_balance::level [clock_groups::tile_pin_drivers $pin] { estimate_parasitics -placement }
}

# Groups to one arrival
# Registers, top and tile alike, meet at one arrival. A tile's pins come early by
# the tile's own latency, and the SRAMs' clock pins are level with the tiles'.
# Placement parasitics make the long trees slow, so global routing balances again.
clock_balance::run [clock_groups::find] { estimate_parasitics -placement }
source $::env(CADC_HOME)/flow/common/supplies.tcl
detailed_placement

# Constraints again
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CADC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(CADC_HOME)/flow/common/supplies.tcl
