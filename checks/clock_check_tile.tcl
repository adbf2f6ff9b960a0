# clock-check-tile: insertion and skew of the tile's clock trees at the slow corner

set insertion_max_ns 1.6
set skew_max_ns 0.5
set ring_offset_max_ns 0.5

read_liberty $::input(lib)
read_db $::input(tile)
read_sdc $::input(sdc)
set_propagated_clock [all_clocks]
read_spef $::input(spef)
if { $::fault ne "" } {
  source $::fault
}

# Arrival at the register clock pins
# The late arrival is taken, so the SDC's late derate is in the figures.
proc arrivals { clock } {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    lappend times [get_property $pin arrival_max_rise]
  }
  if { [llength $times] == 0 } {
    error "no registers on $clock"
  }
  return [lsort -real $times]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

set core [arrivals clk]
set ring [arrivals ring_clk]
set insertion [lindex $core end]
set skew [expr { $insertion - [lindex $core 0] }]
set core_mean [mean $core]
set ring_mean [mean $ring]
set offset [expr { $ring_mean - $core_mean }]
puts [format "  clk       %5d registers: min %.3f, mean %.3f, max %.3f ns" \
  [llength $core] [lindex $core 0] $core_mean $insertion]
puts [format "  ring_clk  %5d registers: min %.3f, mean %.3f, max %.3f ns" \
  [llength $ring] [lindex $ring 0] $ring_mean [lindex $ring end]]

# Items
set failed {}
foreach {item value limit} [list \
    "clk insertion" $insertion $insertion_max_ns \
    "clk skew" $skew $skew_max_ns \
    "ring_clk mean against clk mean" [expr { abs($offset) }] $ring_offset_max_ns] {
  set verdict [expr { $value <= $limit ? "pass" : "over" }]
  puts [format "  %-32s %6.3f ns, limit %.3f ns, %s" $item $value $limit $verdict]
  if { $verdict eq "over" } {
    lappend failed $item
  }
}

set figure [format "insertion %.3f ns, skew %.3f ns, ring_clk %+.3f ns from the clk mean" \
  $insertion $skew $offset]
if { [llength $failed] == 0 } {
  puts "PASS clock-check-tile: $figure"
} else {
  puts "FAIL clock-check-tile: $figure, over the limit: [join $failed {, }]"
}
