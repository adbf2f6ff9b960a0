# Tiles and SRAM banks at their fixed places, with keep-outs at the SRAM pin faces

source $::env(CADC_HOME)/flow/cadc_top/geometry.tcl

set block [ord::get_db_block]
set plan [geometry::compute]
set dbu [$block getDefUnits]

proc place_fixed { inst x y } {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient R0
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

set tiles {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq $geometry::tile_master } {
    lappend tiles $inst
  } elseif { $master eq $geometry::sram_master } {
    lappend banks $inst
  }
}
if { [llength $tiles] != 4 || [llength $banks] != 16 } {
  utl::error FLW 935 "Expected 4 tiles and 16 banks, found [llength $tiles] and [llength $banks]."
}

# Tiles u_tile0 to u_tile3, west to east
foreach inst $tiles {
  if { ![regexp {^u_tile(\d)$} [$inst getName] -> t] } {
    utl::error FLW 936 "Tile instance [$inst getName] has no index."
  }
  place_fixed $inst {*}[lindex [dict get $plan tiles] $t]
}

# Bank b above tile b / 4, in the row and side of its slot
foreach inst $banks {
  if { ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> b] } {
    utl::error FLW 937 "SRAM instance [$inst getName] has no bank index."
  }
  place_fixed $inst {*}[dict get [dict get $plan banks] $b]
}

# Placement keep-out under each SRAM, where its pins face south
set keepout [dict get $plan keepout]
lassign [dict get $plan sram_size] sram_width sram_height
dict for {b corner} [dict get $plan banks] {
  lassign $corner x y
  create_blockage -region [list $x [expr { $y - $keepout }] [expr { $x + $sram_width }] $y]
}

# Soft blockages over the channels beside the SRAMs
# These channels carry the coefficient and pixel buses north. Left open, they
# took the ring controller and feeder logic, and detailed routing then stalled
# on Metal2 shorts in the channel above tile 0. Repair may still put buffers there.
lassign [dict get $plan tile_size] tile_width -
set row_ys {}
foreach corner [dict values [dict get $plan banks]] {
  lappend row_ys [lindex $corner 1]
}
set row_ys [lsort -unique -real $row_ys]
set tile_xs {}
foreach corner [dict get $plan tiles] {
  lappend tile_xs [lindex $corner 0]
}
foreach row_y $row_ys {
  set top [expr { $row_y + $sram_height }]
  foreach tile_x $tile_xs {
    create_blockage -soft -region [list [expr { $tile_x + $sram_width }] $row_y \
      [expr { $tile_x + $tile_width - $sram_width }] $top]
  }
  foreach west [lrange $tile_xs 0 end-1] east [lrange $tile_xs 1 end] {
    create_blockage -soft -region [list [expr { $west + $tile_width }] $row_y $east $top]
  }
}

foreach inst [concat $tiles $banks] {
  set box [$inst getBBox]
  utl::info FLW 938 [format "%-32s %9.2f %8.2f" [$inst getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
