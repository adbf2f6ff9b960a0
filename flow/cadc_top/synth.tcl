# cadc_top synthesis on the stock script
source $::env(SCRIPTS_DIR)/synth.tcl

# The black-boxed tile keeps its resolved parameters on every instance, and
# OpenROAD's netlist reader can't parse a parameter list on a cell. The top
# takes the tile's default LANES, which is the hardened form, so we drop the
# lists from the written netlist.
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
