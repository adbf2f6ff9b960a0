# Pins of the tile, placed by rule so that the four instances chain straight

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { [$die xMax] / $dbu }]
set core_left [expr { [$core xMin] / $dbu }]
set core_width [expr { ([$core xMax] - [$core xMin]) / $dbu }]
set core_bottom [expr { [$core yMin] / $dbu }]
set core_height [expr { ([$core yMax] - [$core yMin]) / $dbu }]
set die_height [expr { [$die yMax] / $dbu }]

# West and east pins sit on Metal3 tracks, north and south pins on Metal2 tracks.
set track_y 0.42
set track_x 0.48

proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

proc bits { name low high } {
  set names {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# A pin reaches 0.6 um into the die from the edge point x, y.
proc edge_pin { name layer x y } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [expr { double([[ord::get_db_block] getDefUnits]) }]
  if { $layer eq "Metal3" } {
    set size {0.60 0.20}
    set x [expr { $x > 0 ? [$die xMax] / $dbu - 0.30 : 0.30 }]
  } else {
    set size {0.20 0.60}
    set y [expr { $y > 0 ? [$die yMax] / $dbu - 0.30 : 0.30 }]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# West edge, south to north. Each core scan input sits in the middle of its
# chain's band, since the chains are stitched in four bands of equal size.
set west [concat \
  [bits row_in_black 0 15] \
  rst_n clk ring_clk ring_rst_n ring_in_sync ring_in_data {scan_in[4]} scan_mode scan_en \
  row_in_sync row_in_blank row_in_cal_step row_in_cal_en \
  [bits row_in_dgain 0 11]]
set count [expr { [llength $west] + 4 }]
for { set chain 0 } { $chain < 4 } { incr chain } {
  set west [linsert $west [expr { int(($chain + 0.5) * $count / 4.0) }] "scan_in\[$chain\]"]
}

set pitch [expr { floor($core_height / $count / $track_y) * $track_y }]
set first [snap [expr { $core_bottom + ($core_height - ($count - 1) * $pitch) / 2 }] $track_y]

# East edge: every west pin with an east partner at the same offset and layer
set partners {row_in_ row_out_ ring_in_ ring_out_ scan_in scan_out}
set slot 0
foreach name $west {
  set y [expr { $first + $slot * $pitch }]
  edge_pin $name Metal3 0.0 $y
  set partner [string map $partners $name]
  if { $partner ne $name } {
    edge_pin $partner Metal3 $die_width $y
  }
  incr slot
}

# North edge: the feeder and pixel pins of slot k lie above slot band k.
set lane_width [expr { $core_width / 4 }]
for { set k 0 } { $k < 4 } { incr k } {
  set group [concat \
    [list "coef_valid\[$k\]"] [bits coef_word [expr { 32 * $k }] [expr { 32 * $k + 31 }]] \
    [list "coef_credit\[$k\]" "coef_busy\[$k\]" "wb_valid\[$k\]"] \
    [bits wb_word [expr { 32 * $k }] [expr { 32 * $k + 31 }]] \
    [bits pix_data [expr { 14 * $k }] [expr { 14 * $k + 13 }]]]
  set pitch [expr { floor($lane_width / [llength $group] / $track_x) * $track_x }]
  set start [snap [expr { $core_left + $k * $lane_width + ($lane_width - ([llength $group] - 1) * $pitch) / 2 }] $track_x]
  set slot 0
  foreach name $group {
    edge_pin $name Metal2 [expr { $start + $slot * $pitch }] $die_height
    incr slot
  }
}
edge_pin pix_valid Metal2 [snap [expr { $core_left + $core_width / 2 }] $track_x] $die_height

# South edge: sample i of the column bus enters under its slot band i (lane i / 2
# with two lanes), bit 0 to the west.
for { set lane 0 } { $lane < 4 } { incr lane } {
  set group [bits col_data [expr { 17 * $lane }] [expr { 17 * $lane + 16 }]]
  set pitch [expr { floor($lane_width / [llength $group] / $track_x) * $track_x }]
  set start [snap [expr { $core_left + $lane * $lane_width + ($lane_width - ([llength $group] - 1) * $pitch) / 2 }] $track_x]
  set slot 0
  foreach name $group {
    edge_pin $name Metal2 [expr { $start + $slot * $pitch }] 0.0
    incr slot
  }
}
edge_pin col_valid Metal2 [snap [expr { $core_left + $core_width / 2 }] $track_x] 0.0
