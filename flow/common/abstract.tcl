# Timing view of a hardened level at one corner, and its abstract LEF
#   CADC_ABSTRACT_DB      database to model
#   CADC_ABSTRACT_CORNER  slow, typ or fast
#   CADC_ABSTRACT_LIBS    Liberty files of that corner
#   CADC_ABSTRACT_SDC     constraints, read with CADC_ABSTRACT set
#   CADC_ABSTRACT_DIR     folder for LEVEL_CORNER.lib and LEVEL.lef
#   CADC_ABSTRACT_LEF     1 to write the LEF as well
#   CADC_ABSTRACT_TREE    1 once the database has its clock tree
#   CADC_ABSTRACT_CLOCK_EDGE  clock ports and their transitions at this corner
# One corner per session: with several loaded, every view gets the slow
# corner's clock-to-output.

set corner $::env(CADC_ABSTRACT_CORNER)
define_corners $corner
foreach lib $::env(CADC_ABSTRACT_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(CADC_ABSTRACT_DB)
set design [[ord::get_db_block] getName]

# Drivers stay out of the view, so the SDC is read with CADC_ABSTRACT set.
set ::env(CADC_ABSTRACT) 1
read_sdc $::env(CADC_ABSTRACT_SDC)

# Clock edge
# The top drives each clock pin from a buffer beside it. Its transition goes in
# without the buffer's delay, which the top times itself.
foreach {port slew} $::env(CADC_ABSTRACT_CLOCK_EDGE) {
  set_input_transition $slew [get_ports $port]
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set spef [file rootname $::env(CADC_ABSTRACT_DB)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $::env(CADC_ABSTRACT_TREE) } {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(CADC_ABSTRACT_DIR)/${design}_$corner.lib

if { $::env(CADC_ABSTRACT_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(CADC_ABSTRACT_DIR)/$design.lef
}
