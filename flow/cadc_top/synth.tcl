# cadc_top synthesis on the stock script
source $::env(SCRIPTS_DIR)/synth.tcl

# The black-boxed tile keeps the parameters of its instances, and OpenROAD's netlist
# reader can't parse a parameter list on a cell. The tile is hardened with LANES 4 only,
# so we drop the lists from the written netlist.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set handle [open $netlist]
set text [read $handle]
close $handle
set count [regsub -all {cadc_tile #\((?:[^()]|\([^()]*\))*\) (u_tile\d)} $text {cadc_tile \1} text]
if { $count != 4 } {
  error "expected 4 tile instances with parameters, found $count"
}
set handle [open $netlist w]
puts -nonewline $handle $text
close $handle
