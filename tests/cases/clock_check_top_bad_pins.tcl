# Puts a weaker driver on the net of u_tile3's clk pin, in func
if { $::mode ne "func" } {
  return
}
set tile_net [get_nets -of_objects [get_pins u_tile3/clk]]
set tile_driver [get_pins -quiet -of_objects $tile_net -filter "direction == output"]
if { [llength $tile_driver] != 1 } {
  error "u_tile3/clk has no single driver"
}
set tile_driver_cell [get_full_name [get_cells -of_objects $tile_driver]]
puts "  weak driver: sg13g2_buf_1 for $tile_driver_cell, the driver of u_tile3/clk"
replace_cell $tile_driver_cell sg13g2_buf_1
