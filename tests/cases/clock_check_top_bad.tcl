# Puts a weak buffer with 0.5 pF of extra load at one leaf of the top's clk tree, in func
if { $::mode ne "func" } {
  return
}
set leaf ""
foreach pin [lsort [lmap clock_pin [all_registers -clock [get_clocks clk] -clock_pins] { get_full_name $clock_pin }]] {
  if { [string match u_tile* $pin] } {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] == 1 } {
    set inst [get_cells -of_objects $driver]
    if { [string match sg13g2_buf* [get_property $inst ref_name]] } {
      set leaf [get_full_name $inst]
      break
    }
  }
}
if { $leaf eq "" } {
  error "no buffer drives a top clk register"
}
puts "  fault: sg13g2_buf_1 and 0.5 pF on $leaf"
replace_cell $leaf sg13g2_buf_1
set_load 0.5 $net
