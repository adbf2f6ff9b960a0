# channel-check: gaps between the top's tile instances

set channel_max_um 30.0

read_db $::input(top)
if { $::fault ne "" } {
  source $::fault
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles west to east
set tiles {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_tile$index]
  if { $inst eq "NULL" } {
    error "no instance u_tile$index"
  }
  if { ![$inst isPlaced] } {
    error "u_tile$index is not placed"
  }
  lappend tiles $inst
}

set widest 0
set widest_pair ""
set over {}
foreach west [lrange $tiles 0 2] east [lrange $tiles 1 3] {
  set gap [expr { double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu }]
  set pair "[$west getName] to [$east getName]"
  puts [format "  %-20s %8.2f um" $pair $gap]
  if { $gap <= 0 } {
    error "$pair overlap or are out of order"
  }
  if { $gap > $widest } {
    set widest $gap
    set widest_pair $pair
  }
  if { $gap > $channel_max_um } {
    lappend over $pair
  }
}

set figure [format "widest channel %.2f um ($widest_pair), limit %.2f um" $widest $channel_max_um]
if { [llength $over] == 0 } {
  puts "PASS channel-check: $figure"
} else {
  puts "FAIL channel-check: $figure, [llength $over] of 3 channels over"
}
