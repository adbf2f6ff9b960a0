# After the tree: constraints again, then setup and hold repair

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CADC_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(CADC_HOME)/flow/common/supplies.tcl
