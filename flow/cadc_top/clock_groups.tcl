# Clock sink groups of cadc_top, by strip
#
# Every horizontal strip gets a tree of its own, rooted in the west strip, so that
# no branch crosses an SRAM row. The first top tree was built over all sinks at
# once, and global routing then detoured its branches across the SRAM rows by up
# to 6 mm, which spread the registers' clock from 3.7 to 9.2 ns.

source $::env(CADC_HOME)/flow/cadc_top/geometry.tcl

namespace eval clock_groups {
  variable sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
  variable tile_master cadc_tile
}

proc clock_groups::center { inst } {
  set box [$inst getBBox]
  set dbu [expr { double([[ord::get_db_block] getDefUnits]) }]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2 / $dbu }]]
}

# Group of a clock sink of clk (DOMAIN core) or ring_clk (DOMAIN ring)
proc clock_groups::of_inst { inst domain plan } {
  variable sram_master
  variable tile_master
  set master [[$inst getMaster] getName]
  lassign [clock_groups::center $inst] x y
  lassign [lindex [dict get $plan tiles] 0] tiles_x tiles_y
  lassign [dict get $plan die] - - die_width -

  if { $domain eq "ring" } {
    if { $master eq $tile_master } {
      return ring_tiles
    }
    return [expr { $x < $die_width / 2 ? "ring_west" : "ring_east" }]
  }

  if { $master eq $tile_master } {
    return tiles
  }
  if { $master eq $sram_master } {
    lassign [dict get $plan strip_b] strip_b_bottom -
    return [expr { $y < $strip_b_bottom ? "sram_a" : "sram_b" }]
  }
  if { $x < $tiles_x } {
    return west
  }
  set best ""
  set best_distance 1e9
  foreach {group strip} {a strip_a b strip_b north north_strip} {
    lassign [dict get $plan $strip] bottom top
    set distance [expr { abs($y - ($bottom + $top) / 2) }]
    if { $distance < $best_distance } {
      set best $group
      set best_distance $distance
    }
  }
  return $best
}

# Root location of a group in um: in the west strip, level with its strip
proc clock_groups::root_location { group plan } {
  lassign [dict get $plan core] core_x core_y - core_top
  lassign [lindex [dict get $plan tiles] 0] tiles_x tiles_y
  lassign [dict get $plan tile_size] - tile_height
  set x [expr { $tiles_x - 40.0 }]
  switch $group {
    a - sram_a { set strip strip_a }
    b - sram_b { set strip strip_b }
    north { set strip north_strip }
    default { set strip "" }
  }
  if { $strip ne "" } {
    lassign [dict get $plan $strip] bottom top
    return [list $x [expr { ($bottom + $top) / 2 }]]
  }
  # The tiles' clock pins and the west strip's own registers hang off the tile row.
  return [list $x [expr { $tiles_y + $tile_height / 2 }]]
}
