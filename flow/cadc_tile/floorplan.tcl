# Scan flops and core size, before the floorplan is made

source $::env(CADC_HOME)/flow/common/scan.tcl

# Scan flops go in now: scan_replace crashes on IHP once the grid exists, and
# the core size below must count their area.
scan::swap

# Cell area as placement will see it, without ABC's buffers
set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu) }]
  incr cells
}

# Core width is set by the two SRAM banks above the tile, height by the
# utilization, in whole rows.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set row_height [expr { [$site getHeight] / $dbu }]
set core_width $::env(CADC_CORE_WIDTH)
set utilization [expr { $::env(CADC_UTILIZATION) / 100.0 }]
set rows [expr { int(ceil($cell_area / $utilization / $core_width / $row_height)) }]
set core_height [expr { $rows * $row_height }]

# Margins of two sites and one row: initialize_floorplan snaps rows to whole
# row heights from the die origin, and the edge pins get some room.
set margin_x 0.96
set margin_y 3.78
set core_top [expr { $margin_y + $core_height }]
set core_right [expr { $margin_x + $core_width }]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { $core_right + $margin_x }] [expr { $core_top + $margin_y }]]

utl::info FLW 920 [format "Cells %d, area %.0f um2, %d rows: core %.2f x %.2f um at %.1f%%." \
  $cells $cell_area $rows $core_width $core_height \
  [expr { 100.0 * $cell_area / ($core_width * $core_height) }]]

set record [open $::env(RESULTS_DIR)/floorplan_sizing.json w]
puts $record [format {{"cells": %d, "cell_area_um2": %.3f, "core_width_um": %.3f, "core_height_um": %.3f, "rows": %d, "utilization_target_pct": %s}} \
  $cells $cell_area $core_width $core_height $rows $::env(CADC_UTILIZATION)]
close $record
