# Before global routing: layer adjustments, drivers on scan_mode and diodes at the gates the tiles drive

source $::env(CADC_HOME)/flow/cadc_top/wire_rc.tcl
source $::env(CADC_HOME)/flow/cadc_top/route_layers.tcl

source $::env(CADC_HOME)/flow/cadc_top/scan_mode.tcl
scan_mode::drive

source $::env(CADC_HOME)/flow/common/antenna_guard.tcl
antenna::guard_block_loads cadc_tile
antenna::finish
