# Transition at the tile's clock pins behind the top's pin buffers, at one corner

set corner $::env(CADC_EDGE_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lib $::env(CADC_EDGE_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CADC_EDGE_VIEW)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# One buffer per pin, fed from a port
set netlist [file join $::env(CADC_EDGE_DIR) clock_edge_$corner.v]
set out [open $netlist w]
set ports {}
foreach {pin master} $::env(CADC_EDGE_DRIVERS) {
  lappend ports ${pin}_leaf
}
puts $out "module clock_edge ([join $ports {, }]);"
foreach {pin master} $::env(CADC_EDGE_DRIVERS) {
  puts $out "  input ${pin}_leaf;"
  puts $out "  wire ${pin}_pin;"
  puts $out "  $master ${pin}_driver (.A(${pin}_leaf), .X(${pin}_pin));"
}
puts $out "endmodule"
close $out
read_verilog $netlist
link_design clock_edge
source $platform/setRC.tcl

# Each buffer drives the pin's capacitance in the tile's view and the wire to
# the pin. The wire's resistance (about 13 ohm) adds near 1 ps and is left out.
set layer [[[ord::get_db] getTech] findLayer $::env(CADC_EDGE_LAYER)]
set wire_cap [expr { [est::layer_capacitance $layer [sta::cmd_scene]] * 1e6 * $::env(CADC_EDGE_LENGTH) }]
set edges {}
foreach {pin master} $::env(CADC_EDGE_DRIVERS) {
  set pin_cap [get_property [get_lib_pins */cadc_tile/$pin] capacitance]
  set_load [expr { $pin_cap + $wire_cap }] [get_nets ${pin}_pin]
  set_driving_cell -lib_cell $::env(CADC_EDGE_TREE_BUFFER) -pin X [get_ports ${pin}_leaf]
  create_clock -name $pin -period 10 [get_ports ${pin}_leaf]
  set driver [get_pins ${pin}_driver/X]
  set slew [expr { max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall]) }]
  if { $slew <= 0.0 } {
    utl::error FLW 922 "No transition at $pin."
  }
  utl::info FLW 921 [format "%s at %s: %s into %.1f fF, transition %.3f ns." \
    $pin $corner $master [expr { ($pin_cap + $wire_cap) * 1000 }] $slew]
  lappend edges $pin [format %.3f $slew]
}
puts "clock edge $corner: $edges"
