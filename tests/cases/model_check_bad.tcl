# Puts 1 ns on the net into u_tile2/coef_word[40], in the flat view alone
set pin [get_pins {u_tile2/coef_word[40]}]
set driver ""
set loads {}
set connected [$pin connected_pin_iterator]
while { [$connected has_next] } {
  set other [$connected next]
  if { [$other is_hierarchical] } {
    continue
  }
  if { [get_property $other direction] eq "output" } {
    set driver $other
  } elseif { [string match u_tile2/* [get_full_name $other]] } {
    lappend loads $other
  }
}
$connected finish
if { $driver eq "" || [llength $loads] == 0 } {
  error "no driver or no load on the net into u_tile2/coef_word\[40\]"
}
foreach load $loads {
  set_assigned_delay -net -from $driver -to $load 1.0
}
puts "  fault: 1 ns from [get_full_name $driver] to [join [lmap load $loads { get_full_name $load }] {, }]"
