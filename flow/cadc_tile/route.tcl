# Before global routing: layer adjustments and diodes behind the input pins

source $::env(CADC_HOME)/flow/common/route_layers.tcl
source $::env(CADC_HOME)/flow/common/antenna_guard.tcl

antenna::guard_inputs
antenna::finish
