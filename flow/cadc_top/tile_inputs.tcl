# Before placement repair: a buffer beside every tile input that a far or slow net reaches
#
# The tile's views hold their input checks only for the sharp edge of the buffer
# that drove each input when the tile was closed. With up to 2.28 ns at the pins
# on the third layout, they read up to 0.6 ns away from flat timing.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tile_master cadc_tile
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set reach [expr { round(20 * $dbu) }]
set sharp_edge 0.15

set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] row_x0 row_y0

estimate_parasitics -placement

# Driver of a net as {kind x y}, kind being port, tile or cell
proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set box [$bterm getBBox]
      return [list port [$box xMin] [$box yMin]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [$iterm getBBox]
      set kind [expr { [[[$iterm getInst] getMaster] isBlock] ? "tile" : "cell" }]
      return [list $kind [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {}
}

# Which pins
# Clock pins have their own drivers from the tree, and scan_mode, which case
# analysis holds, gets its drivers before global routing. Row and scan hops
# cross the 30 um channel from the neighbouring tile and arrive at about 0.1 ns, so a
# tile's own output counts by its edge only.
set pins {}
foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] ne $tile_master } {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin "[$tile getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin is_clock] || [sta::pin_sim_logic_value $pin] ne "X" } {
      continue
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      continue
    }
    lassign $driver kind driver_x driver_y
    set box [$iterm getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $driver_x) + abs(([$box yMin] + [$box yMax]) / 2 - $driver_y) }]
    if { ($kind ne "tile" && $distance > $reach) || [get_property $pin slew_max] > $sharp_edge } {
      lappend pins $iterm
    }
  }
}

# Buffers
# Each stands in the row next to its pin, outside the tile, and detailed
# placement legalizes it there. The net from buffer to pin is dont-touch, so
# that setup repair does not take the buffer out and hold repair pads the long
# net ahead of it. A dont-touch buffer would stop repair_design with RSZ-3006
# wherever the long net needs buffers of its own.
set width [$buffer_master getWidth]
foreach iterm $pins {
  set tile [$iterm getInst]
  set name "[$tile getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]"
  set net [$iterm getNet]
  set driven [odb::dbNet_create $block ${name}_pin]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_driver]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  $iterm connect $driven
  $driven setDoNotTouch 1

  set tile_box [$tile getBBox]
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set sides [list \
    west [expr { $pin_x - [$tile_box xMin] }] east [expr { [$tile_box xMax] - $pin_x }] \
    south [expr { $pin_y - [$tile_box yMin] }] north [expr { [$tile_box yMax] - $pin_y }]]
  set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
  set row_index [expr { ($pin_y - $row_y0) / $row_height }]
  set x [expr { $pin_x - $width / 2 }]
  switch $side {
    west { set x [expr { [$tile_box xMin] - $width - 2 * $site_width }] }
    east { set x [expr { [$tile_box xMax] + 2 * $site_width }] }
    south { set row_index [expr { ([$tile_box yMin] - $row_y0) / $row_height - 1 }] }
    north { set row_index [expr { ([$tile_box yMax] - $row_y0 + $row_height - 1) / $row_height }] }
  }
  set x [expr { $row_x0 + (($x - $row_x0) / $site_width) * $site_width }]
  $buffer setLocation $x [expr { $row_y0 + $row_index * $row_height }]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 955 "Tile input pins driven by a buffer beside the pin: [llength $pins]."

source $::env(CADC_HOME)/flow/common/supplies.tcl
