# After the tree: SRAM clock pins behind buffers of their own and level with
# each other, then the tile pins and the groups

source $::env(CADC_HOME)/flow/cadc_top/clock_groups.tcl
source $::env(CADC_HOME)/flow/cadc_top/clock_balance.tcl
source $::env(CADC_HOME)/flow/cadc_top/sram_clock.tcl

set_propagated_clock [all_clocks]
sram_clock::drive
source $::env(CADC_HOME)/flow/common/supplies.tcl
detailed_placement
estimate_parasitics -placement
sram_clock::level { estimate_parasitics -placement }
source $::env(CADC_HOME)/flow/common/supplies.tcl
detailed_placement

source $::env(CADC_HOME)/flow/cadc_top/clock.tcl
