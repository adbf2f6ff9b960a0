# Ports of cadc_top, each lined up with the tile pin that it feeds or that feeds it

source $::env(CADC_HOME)/flow/cadc_top/geometry.tcl

# ORFS sources this file inside a procedure, so what the procedures share lives here.
namespace eval pins {
  variable plan [geometry::compute]
  variable tile_pins {}
}

set dbu [expr { double([[ord::get_db_block] getDefUnits]) }]
lassign [dict get $pins::plan die] - - die_width die_height
lassign [dict get $pins::plan core] core_left core_bottom core_right core_top

# Centre of each tile pin, relative to the tile's origin
foreach mterm [[[ord::get_db] findMaster $geometry::tile_master] getMTerms] {
  set box [[lindex [$mterm getMPins] 0] getBBox]
  dict set pins::tile_pins [$mterm getName] [list \
    [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc pins::tile_pin_x { t name } {
  variable plan
  variable tile_pins
  return [expr { [lindex [dict get $plan tiles] $t 0] + [lindex [dict get $tile_pins $name] 0] }]
}

proc pins::tile_pin_y { t name } {
  variable plan
  variable tile_pins
  return [expr { [lindex [dict get $plan tiles] $t 1] + [lindex [dict get $tile_pins $name] 1] }]
}

# North and south ports on Metal2, west and east ports on Metal3, 0.6 um deep
proc pins::edge_pin { name edge position } {
  variable plan
  lassign [dict get $plan die] - - width height
  switch $edge {
    south { set location [list $position 0.30] }
    north { set location [list $position [expr { $height - 0.30 }]] }
    west { set location [list 0.30 $position] }
    east { set location [list [expr { $width - 0.30 }] $position] }
  }
  if { $edge in {south north} } {
    place_pin -pin_name $name -layer Metal2 -location $location -pin_size {0.20 0.60}
  } else {
    place_pin -pin_name $name -layer Metal3 -location $location -pin_size {0.60 0.20}
  }
}

# South: samples 4t to 4t+3 straight below tile t's column pins
for { set t 0 } { $t < 4 } { incr t } {
  for { set bit 0 } { $bit < 68 } { incr bit } {
    pins::edge_pin "col_data\[[expr { 68 * $t + $bit }]\]" south [pins::tile_pin_x $t "col_data\[$bit\]"]
  }
}

# col_valid feeds all four tiles through the take gates, so it enters mid-die on a
# Metal2 track that no column pin uses.
set middle [expr { round($die_width / 2 / 0.48) * 0.48 }]
set taken {}
for { set t 0 } { $t < 4 } { incr t } {
  for { set bit 0 } { $bit < 68 } { incr bit } {
    lappend taken [pins::tile_pin_x $t "col_data\[$bit\]"]
  }
}
set clear 0
while { !$clear } {
  set clear 1
  foreach x $taken {
    if { abs($x - $middle) < 1.0 } {
      set middle [expr { $middle + 0.48 }]
      set clear 0
    }
  }
}
pins::edge_pin col_valid south $middle

# North: the pixels of tile t straight above its pixel pins, pix_valid above tile 0's
for { set t 0 } { $t < 4 } { incr t } {
  for { set bit 0 } { $bit < 56 } { incr bit } {
    pins::edge_pin "pix_data\[[expr { 56 * $t + $bit }]\]" north [pins::tile_pin_x $t "pix_data\[$bit\]"]
  }
}
pins::edge_pin pix_valid north [pins::tile_pin_x 0 pix_valid]

# West: each port level with the tile 0 pin that it feeds directly or through its
# port register. row_first drives the row count behind cal_step, so it takes that row.
set west {
  clk clk rst_n rst_n ring_clk ring_clk ring_rst_n ring_rst_n
  scan_mode scan_mode scan_en scan_en
  {scan_in[0]} {scan_in[0]} {scan_in[1]} {scan_in[1]} {scan_in[2]} {scan_in[2]} {scan_in[3]} {scan_in[3]}
  {scan_in[7]} {scan_in[4]}
  ring_in_sync ring_in_sync ring_in_data ring_in_data
  row_sync row_in_sync row_blank row_in_blank row_first row_in_cal_step
}
set used {}
foreach {port pin} $west {
  set y [pins::tile_pin_y 0 $pin]
  pins::edge_pin $port west $y
  lappend used $y
}

# East: each port level with the tile 3 pin that feeds it
set east {
  ring_out_sync ring_out_sync ring_out_data ring_out_data
  {scan_out[0]} {scan_out[0]} {scan_out[1]} {scan_out[1]} {scan_out[2]} {scan_out[2]} {scan_out[3]} {scan_out[3]}
  {scan_out[7]} {scan_out[4]}
}
foreach {port pin} $east {
  pins::edge_pin $port east [pins::tile_pin_y 3 $pin]
}

# The top's own chains 4 to 6 are stitched in three bands, south to north, so each
# chain enters and leaves level with the middle of its band. A port that would land
# within 2 um of another moves up one track at a time.
for { set chain 4 } { $chain <= 6 } { incr chain } {
  set y [expr { round(($core_bottom + ($chain - 3.5) * ($core_top - $core_bottom) / 3) / 0.42) * 0.42 }]
  set clear 0
  while { !$clear } {
    set clear 1
    foreach other $used {
      if { abs($other - $y) < 2.0 } {
        set y [expr { $y + 0.42 }]
        set clear 0
      }
    }
  }
  pins::edge_pin "scan_in\[$chain\]" west $y
  pins::edge_pin "scan_out\[$chain\]" east $y
}
