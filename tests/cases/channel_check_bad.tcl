# Moves u_tile3 so that its channel to u_tile2 is 40 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_edge [[[$block findInst u_tile2] getBBox] xMax]
set tile [$block findInst u_tile3]
$tile setPlacementStatus PLACED
set origin [$tile getLocation]
set shift [expr { $west_edge + round(40.0 * $dbu) - [[$tile getBBox] xMin] }]
$tile setLocation [expr { [lindex $origin 0] + $shift }] [lindex $origin 1]
