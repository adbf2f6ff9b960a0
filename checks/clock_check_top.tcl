# clock-check-top: late rising arrival at every register and SRAM clock pin, and at the tiles' clk pins

set sram_cells [lmap cell [get_lib_cells -quiet */RM_IHPSG13_*] { get_name $cell }]

# all_registers follows ring_clk through the clock mux whatever scan_mode
# holds, so each pin records which clocks reach it and the verdict sorts the
# domains by the func session.
set reached {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict lappend reached [get_full_name $pin] [get_name $clock]
  }
}

proc clock_driver { pin } {
  set connected [$pin connected_pin_iterator]
  set driver ""
  while { [$connected has_next] } {
    set other [$connected next]
    if { ![$other is_hierarchical] && [get_property $other direction] eq "output" } {
      set driver [get_full_name [$other instance]]
    }
  }
  $connected finish
  return $driver
}

set table [open $::out/registers.tsv w]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_name [get_property [$pin instance] liberty_cell]]
  set kind [expr { $cell in $sram_cells ? "sram" : "register" }]
  set clocks [expr { [dict exists $reached $name] ? [join [dict get $reached $name] ,] : "-" }]
  puts $table [join [list $name $kind $clocks [get_property $pin arrival_max_rise] [clock_driver $pin]] "\t"]
}
close $table

proc earliest { pins } {
  set earliest INF
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "INF" && ($earliest eq "INF" || $arrival < $earliest) } {
      set earliest $arrival
    }
  }
  return $earliest
}

# Clock pins of the tiles, and the clk port
# A tile's clock pin has no timing node of its own. Its arrival is taken as
# the earliest at the leaf pins behind it. The port's is taken at its first
# load, after the driver model of the constraints.
set table [open $::out/tiles.tsv w]
foreach tile [tile_instances] {
  set tile_name [get_full_name $tile]
  foreach port {clk ring_clk} {
    set behind {}
    set connected [[get_pins $tile_name/$port] connected_pin_iterator]
    while { [$connected has_next] } {
      set other [$connected next]
      if { ![$other is_hierarchical] && [string match "$tile_name/*" [get_full_name $other]] } {
        lappend behind $other
      }
    }
    $connected finish
    puts $table [join [list $tile_name $port [earliest $behind]] "\t"]
  }
}
set port_loads [get_pins -quiet -of_objects [get_nets -quiet clk] -filter "direction == input"]
puts $table [join [list port clk [earliest $port_loads]] "\t"]
close $table
