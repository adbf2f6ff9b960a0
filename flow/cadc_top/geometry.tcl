# Floorplan geometry of cadc_top, from the tile's and the SRAM's LEF
#
# Across, west to east:
#   margin | west strip | tile 0 | channel | tile 1 | channel | tile 2 | channel | tile 3 | east strip | margin
# Up, south to north:
#   margin | south strip | tiles | strip A | lower SRAM row | strip B | upper SRAM row | north strip | margin
#
# Every tile carries two SRAMs in each row, one flush with its west edge and one flush
# with its east edge, so the channel between them is the tile's width less two SRAMs.
# Bank 4t+k sits above tile t by slot k, as the tile's north pins run from slot 0 in the
# west to slot 3 in the east:
#   lower row  west: slot 0, east: slot 3   (feeders in strip A, straight below)
#   upper row  west: slot 1, east: slot 2   (feeders in strip B, wires down the middle channel)
# Slots 1 and 2 have their pins on both sides of the tile's middle, so the upper
# banks' 128 coefficient bits only need the middle channel to get down to the tile.

namespace eval geometry {
  variable tile_master cadc_tile
  variable sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

  # Planned strip sizes in um. Each is rounded up to whole sites or rows below.
  # Strips A and B are ten rows deeper than the plan's 75 and 85 um. The tile came
  # out 82 um lower than planned, and with the planned strips the feeders and the
  # SRAM hold buffers spilled into the channels between the tiles and into the
  # north strip, which left global routing with overflow over the tiles and the
  # lower SRAMs. The die keeps the plan's height of about 963 um.
  variable margin 17.5
  variable west_strip 100.0
  variable east_strip 30.0
  variable channel 30.0
  variable south_strip 15.0
  variable strip_a 112.8
  variable strip_b 122.8
  variable north_strip 25.0
  variable keepout 40.0

  # Slot k of a tile: SRAM row (0 lower, 1 upper) and side (0 west, 1 east)
  variable slot_place {0 {0 0} 1 {1 0} 2 {1 1} 3 {0 1}}
}

proc geometry::up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-9) * $pitch }]
}

proc geometry::master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 930 "No LEF is loaded for $name."
  }
  set dbu [expr { double([[ord::get_db_block] getDefUnits]) }]
  return [list [expr { [$master getWidth] / $dbu }] [expr { [$master getHeight] / $dbu }]]
}

# Everything in um, as a dict
proc geometry::compute { } {
  variable tile_master
  variable sram_master
  variable margin
  variable west_strip
  variable east_strip
  variable channel
  variable south_strip
  variable strip_a
  variable strip_b
  variable north_strip
  variable keepout

  # Sites are 0.48 by 3.78, and the routing tracks run at 0.48 across and 0.42 up from
  # the die origin. The floorplan snaps rows to whole row heights from the die origin,
  # and a row height is nine tracks, so the rows are on the tracks too.
  set site_width 0.48
  set row_height 3.78

  lassign [master_size $tile_master] tile_width tile_height
  lassign [master_size $sram_master] sram_width sram_height

  set middle_channel [expr { $tile_width - 2 * $sram_width }]
  if { $middle_channel < $channel } {
    utl::error FLW 931 [format "Two SRAMs of %.2f um leave %.2f um over a tile of %.2f um." \
      $sram_width $middle_channel $tile_width]
  }

  # Across
  set core_x [up $margin $site_width]
  set west [up $west_strip $site_width]
  # The channels between tiles may be 30 um at most, so they round down to whole sites
  set gap [expr { floor($channel / $site_width) * $site_width }]
  set east [up $east_strip $site_width]
  set tile_pitch [expr { $tile_width + $gap }]
  set tiles_x [expr { $core_x + $west }]
  set core_width [expr { $west + 4 * $tile_width + 3 * $gap + $east }]
  set die_width [expr { $core_x + $core_width + $core_x }]

  # Up, in whole rows from the core origin
  set core_y [up $margin $row_height]
  set tiles_y [expr { $core_y + [up $south_strip $row_height] }]
  set lower_y [expr { $tiles_y + [up [expr { $tile_height + $strip_a }] $row_height] }]
  set upper_y [expr { $core_y + [up [expr { $lower_y + $sram_height + $strip_b - $core_y }] $row_height] }]
  set core_top [expr { $core_y + [up [expr { $upper_y + $sram_height + $north_strip - $core_y }] $row_height] }]
  set die_height [expr { $core_top + $core_y }]

  set tiles {}
  set banks {}
  for { set t 0 } { $t < 4 } { incr t } {
    set x [expr { $tiles_x + $t * $tile_pitch }]
    lappend tiles [list $x $tiles_y]
    foreach {k place} $geometry::slot_place {
      lassign $place row side
      set bank_x [expr { $side ? $x + $tile_width - $sram_width : $x }]
      set bank_y [expr { $row ? $upper_y : $lower_y }]
      dict set banks [expr { 4 * $t + $k }] [list $bank_x $bank_y]
    }
  }

  return [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $core_x $core_y [expr { $core_x + $core_width }] $core_top] \
    tile_size [list $tile_width $tile_height] \
    sram_size [list $sram_width $sram_height] \
    tiles $tiles banks $banks \
    keepout $keepout middle_channel $middle_channel channel $gap tile_pitch $tile_pitch \
    strip_a [list [expr { $tiles_y + $tile_height }] $lower_y] \
    strip_b [list [expr { $lower_y + $sram_height }] $upper_y] \
    north_strip [list [expr { $upper_y + $sram_height }] $core_top]]
}
