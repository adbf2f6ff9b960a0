# Puts 1 ns on the nets into u_tile2/coef_word[40], from a bank register, and
# into u_tile1/col_data[5], from a port buffer, in the flat view alone
proc delay_tile_input { name } {
  set pin [get_pins $name]
  set tile [lindex [split $name /] 0]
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
    } elseif { [string match $tile/* [get_full_name $other]] } {
      lappend loads $other
    }
  }
  $connected finish
  if { $driver eq "" || [llength $loads] == 0 } {
    error "no driver or no load on the net into $name"
  }
  foreach load $loads {
    set_assigned_delay -net -from $driver -to $load 1.0
  }
  puts "  fault: 1 ns from [get_full_name $driver] to [join [lmap load $loads { get_full_name $load }] {, }]"
}

delay_tile_input {u_tile2/coef_word[40]}
delay_tile_input {u_tile1/col_data[5]}
