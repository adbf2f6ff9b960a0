# Puts a weak buffer with 0.5 pF of extra load at one leaf of clk
set leaf ""
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] == 1 } {
    set inst [get_cells -of_objects $driver]
    if { [string match sg13g2_buf* [get_property [get_lib_cells -of_objects $inst] name]] } {
      set leaf [get_full_name $inst]
      set net [get_full_name [get_nets -of_objects $pin]]
      break
    }
  }
}
if { $leaf eq "" } {
  error "no buffer drives a clk register"
}
puts "  fault: sg13g2_buf_1 and 0.5 pF on $leaf"
replace_cell $leaf sg13g2_buf_1
set_load 0.5 [get_nets $net]
